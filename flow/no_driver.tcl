# ------------------------------------------------------------------
# no_driver.tcl   Constraints copied without the outside driver
# ------------------------------------------------------------------

# Copies an SDC without its set_driving_cell commands, continued lines
# included, and returns how many were left out.
proc copy_sdc_without_driver {path copy} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel

    set kept    {}
    set dropped 0
    set inside  0
    foreach line $lines {
        if {!$inside && [regexp {^\s*set_driving_cell\M} $line]} {
            set inside 1
            incr dropped
        }
        if {$inside} {
            set inside [regexp {\\$} $line]
            continue
        }
        lappend kept $line
    }

    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    return $dropped
}

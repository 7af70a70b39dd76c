# ------------------------------------------------------------------
# picture.tcl   small layout picture of one stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Cells are drawn only when they span a few pixels, so the picture is
# made large and scaled down by make. Signal wires, rails, straps and
# fillers are left out, which leaves cells, macros and the clock tree.
save_image -width 2500 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)

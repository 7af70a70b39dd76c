# ------------------------------------------------------------------
# version_setup.tcl   Settings of the VERSION metal-only ECO
# ------------------------------------------------------------------

# ==================================================================
# Spare group
# ==================================================================

# g09 lies between the read word register and bits 1 and 2 of the
# address register, in a DRC window that earlier draws reached. One
# group holds the whole change.
set version_group spare_g09

# ==================================================================
# Gates
# ==================================================================

# Address register outputs are QN, so addr_n[k] is the inverted bit.
# high_zero is the existing decode of bits 7 to 4 all low. VERSION is
# address 0x0B, so select = high_zero & a3 & !a2 & a1 & a0, and bits 1
# and 8 of the read word become their old value OR select. Inputs not
# named stay on the group's tie-low net.
#
# spare   function           pin  signal
set version_gates {
    4     {NAND2 upper_n}    {A addr_n[2]      B high_zero}
    6     {NOR2  upper}      {A addr_n[3]      B upper_n}
    7     {NOR2  lower}      {A addr_n[1]      B addr_n[0]}
    5     {NAND2 select_n}   {A upper          B lower}
    0     {INV   select}     {A select_n}
    11    {OR2   read_next_1} {A read_value[1] B select}
    1     {INV   read_value_n_8} {A read_value[8]}
    9     {OAI22 read_next_8} {A1 select_n     B1 read_value_n_8}
}

# The read word bits whose D input moves to the new logic
set version_bits {1 8}

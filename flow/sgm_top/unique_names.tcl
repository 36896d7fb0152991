# Distinct names for the final netlist

# The clock trunk and the branch balance name each buffer after the net that it drives, which the database
# allows but a Verilog module does not: the final netlist then declared an instance and a wire of one name
# (clock_C01_east), and every simulator and netlist reader stopped on it. Each such instance is renamed with
# the suffix _cell before the final netlist, DEF and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new "${name}_cell"
    set index 0
    while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
        set new "${name}_cell_[incr index]"
    }
    $inst rename $new
    incr renamed
}
utl::info FLW 995 "Renamed $renamed instances that shared a name with a net."

# ------------------------------------------------------------------
# def_to_verilog.tcl
# Gate netlist of a placed or routed DEF
# ------------------------------------------------------------------

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fillers and decaps carry no logic and have no Liberty function
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_V)

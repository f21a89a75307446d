# ------------------------------------------------------------------
# synth.tcl
# Synthesis of the tile or the top
# ------------------------------------------------------------------

lassign $argv level out
set options [dict create threads 8 NUM_PARTITIONS "" tile_lib "" tile_lef "" rtl rtl sdc "" dont_use flow/dont_use.tcl rc ""]
foreach word [lrange $argv 2 end] {
    lassign [split $word =] name value
    if {![dict exists $options $name]} {
        error "unknown option $name"
    }
    dict set options $name $value
}
if {$level ni {cpart_tile cpart}} {
    error "level must be cpart_tile or cpart, not '$level'"
}

set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out/synth_reports

set_thread_count [dict get $options threads]

# --------------------------- libraries ----------------------------

# LVT comes first and sets the units. SLVT is offered beside it, and the
# RVT buffers are read only for the port driver model.
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Macros last
set tile_lib [dict get $options tile_lib]
if {$level eq "cpart" && $tile_lib ne "" && [file exists $tile_lib]} {
    read_liberty $tile_lib
}
read_liberty $nldm/fakeram_256x64.lib

source [dict get $options dont_use]
set_dont_use [concat $dont_use $synthesis_dont_use]

# ----------------------------- wires ------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
set tile_lef [dict get $options tile_lef]
if {$level eq "cpart" && $tile_lef ne "" && [file exists $tile_lef]} {
    read_lef $tile_lef
}
# The speed grade gives the kit update's scaled wire RC
set rc [dict get $options rc]
if {$rc eq ""} {
    set rc $platform/setRC.tcl
}
flow_source $rc

# Paths between registers are built 5% longer than the layout will see
# them, to leave room for the clock tree, repair and the kit update.
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L -figures {derate 0.05}

# --------------------------- registers ----------------------------

# Registers keep their source names and polarity, and equal or constant
# ones stay, so that the equivalence proof and the scan step pair them
# with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "cpart"} {
    set_reset_inputs {rst_n reg_rst_n}
} else {
    set_reset_inputs rst_n
}

# Choices whose select is unknown after reset are built so that the tile's
# gates know what its RTL knows, for four-state gate simulation. At the top
# it would grow the merge stages by a fifth, so it is left off there.
if {$level eq "cpart_tile"} {
    set_design_rules -needed_arms
}

# Each constant output gets a tie cell of its own, not a shared buffer
set_tie_cells -per_port

# ------------------------------ RTL -------------------------------

# The tile keeps its modules, grouped after optimization across them, for
# the size report by unit. The top stays flat, because its constraints
# name registers inside u_reg_port by their flat names.
if {$level eq "cpart_tile"} {
    set_keep_hierarchy -all -across
}

# One module per file, so the folder serves as a library. The functional
# ECO gives the folder of its patched copy.
set rtl [dict get $options rtl]
read_rtl -top $level -library_dir $rtl $rtl/$level.sv
if {[dict get $options NUM_PARTITIONS] ne ""} {
    read_rtl -parameter NUM_PARTITIONS=[dict get $options NUM_PARTITIONS]
}
if {$level eq "cpart"} {
    read_rtl -blackbox cpart_tile
}

# -------------------------- constraints ---------------------------

set sdc [dict get $options sdc]
if {$sdc eq ""} {
    set sdc constraints/${level}_func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal. The estimate of the clock tree would move every
# port path by the depth of the tree.
set_clock_latency 0 [all_clocks]

# Clock gates that the RTL places stay, also those that constants hold open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates held: [llength $clock_gates]"

# --------------------------- synthesis ----------------------------

synthesize -stages $out/stages

# ---------------------------- reports -----------------------------

report_results                            > $out/synth_reports/results.txt
report_checks -path_count 20              > $out/synth_reports/paths.txt
report_checks -format end -path_count 200 > $out/synth_reports/endpoints.txt
report_estimate -path_count 4             > $out/synth_reports/estimate.txt
report_cell_usage                         > $out/synth_reports/cells.txt
report_check_types                        > $out/synth_reports/design_rules.txt
report_memories                           > $out/synth_reports/memories.txt
report_self_check                         > $out/synth_reports/self_check.txt

# ---------------------------- netlist -----------------------------

write_netlist -flat -paths $out/synth.v
if {$level eq "cpart_tile"} {
    write_netlist $out/synth_hier.v
}

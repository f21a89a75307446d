# ------------------------------------------------------------------
# top_eco.tcl
# Column input paths in SLVT before the routed repair
# ------------------------------------------------------------------

# Each column input path holds the port buffer, hold cells and the flop
# alone, and closes setup at SS and hold at FF within 1 to 3 ps (Run
# 031). The repairs after the tree put most of the flops and cells back
# to LVT. SLVT takes about 6 ps less setup time in the flop, and its
# buffers and delay cells take 1.65 to 1.7 times their FF delay at SS,
# where LVT takes 1.75 to 2.0, so each ps of hold costs less setup. The
# cells of these paths are swapped to their SLVT twins here, where no
# pin moves and no wire has to, and the hold repair that follows pads
# with SLVT cells only.

set db    [ord::get_db]
set block [ord::get_db_block]

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return 0
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    utl::error FLW 978 "no SLVT twin of $name"
  }
  $inst swapMaster $master
  return 1
}

# ----------------------------- flops ------------------------------

set flops 0
foreach pattern $::env(FAST_SLVT_FLOPS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      incr flops [slvt_twin $inst]
    }
  }
}

# ----------------------------- paths ------------------------------

# From each column input pin through cells of one input and one load.
# The hold cells that earlier repairs put there were sized for LVT flops
# and cells, and for the layout tool's own timing of port paths, which
# counts from another reference register than sign-off and read these
# paths 14 ps short of sign-off's setup (Run 031). They are taken out,
# and the hold repair below pads each path afresh to its margin.
set cells 0
set hold_cells {}
foreach bterm [$block getBTerms] {
  if {![string match col_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend hold_cells [$inst getName]
    } else {
      incr cells [slvt_twin $inst]
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
}
utl::info FLW 979 "$flops column input flops and $cells cells of their input paths swapped to SLVT"

# The flops' D nets are routed again, as the removal joins each to the
# net ahead of it.
set ::eco_rewired_nets {}
if {[llength $hold_cells] > 0} {
  remove_buffers {*}$hold_cells
  foreach pattern $::env(FAST_SLVT_FLOPS) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} {
          lappend ::eco_rewired_nets [$net getName]
        }
      }
    }
  }
}
utl::info FLW 980 "[llength $hold_cells] hold cells taken off the column input paths"

# The routed hold repair pads with SLVT buffers and delay cells alone
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L BUF*_ASAP7_75t_L}]

# The repair below reads the port delays as sign-off's sessions do
source [file join [file dirname [info script]] port_references.tcl]

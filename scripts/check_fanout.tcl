#!/usr/bin/env tclsh
# Register fanout check

source [file join [file dirname [file normalize [info script]]] check_lib.tcl]
check::relaunch [file normalize [info script]]

check::parse_args check_fanout {
  def "" verilog "" top "" lef {} settings "" limit ""
}
check::read_settings [check::option settings]
set limit [check::expect limit MAX_REGISTER_FANOUT]
set block [check::read_design]
puts "checking register fanout of [$block getName] against $limit loads"

# Count sink pins on every register output
set registers 0
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {![check::is_register [$inst getMaster]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach sink [$net getITerms] {
      if {$sink ne $iterm && [$sink getIoType] in {INPUT INOUT}} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} {
        incr loads
      }
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$loads > $worst} {
      set worst $loads
      set worst_name $pin
    }
    if {$loads > $limit} {
      check::fail "$pin drives $loads loads on net [$net getName] (limit $limit)"
    }
  }
}

if {$registers == 0} {
  check::abort "no registers found in [$block getName]"
}
check::finish "$registers registers, largest fanout $worst at $worst_name, limit $limit"

# Layout check helpers

namespace eval check {
  variable options [dict create]
  variable settings [dict create]
  variable failures 0
  variable name check
}

# Relaunch a check under openroad
#
# The checks read layouts through odb, which only openroad provides, so a
# script started from tclsh runs itself again under openroad and passes its
# arguments through the environment.
proc check::relaunch {script} {
  if {[namespace exists ::ord]} {
    if {[info exists ::env(XTE_CHECK_ARGV)]} {
      set ::argv $::env(XTE_CHECK_ARGV)
    } else {
      set ::argv {}
    }
    return
  }
  set ::env(XTE_CHECK_ARGV) $::argv
  set status [catch {exec openroad -no_init -exit $script >@ stdout 2>@ stderr} result options]
  if {$status == 0} {
    exit 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    exit [lindex $code 2]
  }
  puts stderr "FAIL: could not start openroad: $result"
  exit 2
}

# Parse -name value pairs
proc check::parse_args {name defaults} {
  variable options
  set check::name $name
  set options $defaults
  set arguments $::argv
  while {[llength $arguments] > 0} {
    set key [lindex $arguments 0]
    if {![string match -* $key] || [llength $arguments] < 2} {
      check::abort "bad argument '$key'"
    }
    set key [string range $key 1 end]
    set value [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
    if {$key eq "lef"} {
      dict lappend options lef $value
    } elseif {[dict exists $defaults $key]} {
      dict set options $key $value
    } else {
      check::abort "unknown option -$key"
    }
  }
}

proc check::option {key} {
  variable options
  return [dict get $options $key]
}

# Read a flow settings file
#
# The file is sourced in a child interpreter whose unknown commands do
# nothing, so flow commands in it cannot run here. Plain and ::env
# variables are both collected.
proc check::read_settings {path} {
  variable settings
  if {$path eq ""} {
    return
  }
  if {![file readable $path]} {
    check::abort "settings file $path not found"
  }
  set child [interp create]
  $child eval {proc unknown {args} {return ""}}
  if {[catch {$child eval [list source $path]} message]} {
    puts "note: settings file $path stopped early: $message"
  }
  foreach var [$child eval {info globals}] {
    if {[$child eval [list array exists ::$var]]} {
      continue
    }
    dict set settings $var [$child eval [list set ::$var]]
  }
  foreach var [$child eval {array names ::env}] {
    if {![dict exists $settings $var]} {
      dict set settings $var [$child eval [list set ::env($var)]]
    }
  }
  interp delete $child
  puts "read settings from $path"
}

# Expected value from the command line, else from the settings
proc check::expect {key setting} {
  variable options
  variable settings
  set value [dict get $options $key]
  if {$value ne ""} {
    return $value
  }
  foreach name $setting {
    if {[dict exists $settings $name]} {
      return [dict get $settings $name]
    }
  }
  check::abort "no expected value for -$key (setting [join $setting { or }])"
}

# Read one value from a limits file
proc check::limits_value {path table key} {
  if {![file readable $path]} {
    check::abort "limits file $path not found"
  }
  set channel [open $path]
  set current ""
  set found ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\[([^\]]+)\]$} $line -> current]} {
      continue
    }
    if {$current eq $table && [regexp "^$key\\s*=\\s*\"?(\[^\"\]*)\"?" $line -> found]} {
      break
    }
  }
  close $channel
  if {$found eq ""} {
    check::abort "$table.$key missing from $path"
  }
  return $found
}

# Load the kit and the layout
proc check::read_design {} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach library {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${library}_1x_220121a.lef
  }
  read_lef $platform/fakeram_256x64.lef
  foreach lef [check::option lef] {
    if {![file readable $lef]} {
      check::abort "LEF $lef not found"
    }
    read_lef $lef
  }

  set def [check::option def]
  set verilog [check::option verilog]
  if {$def ne ""} {
    if {![file readable $def]} {
      check::abort "layout $def not found"
    }
    read_def $def
    puts "read layout $def"
  } elseif {$verilog ne ""} {
    if {![file readable $verilog]} {
      check::abort "netlist $verilog not found"
    }
    read_verilog $verilog
    link_design [check::option top]
    puts "read netlist $verilog"
  } else {
    check::abort "give -def or -verilog"
  }
  return [ord::get_db_block]
}

# Cell classes
proc check::is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc check::is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

proc check::is_scan_flop {master} {
  return [regexp {^SDF} [$master getName]]
}

proc check::is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc check::is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc check::is_standard_cell {master} {
  return [string match CORE* [$master getType]]
}

proc check::microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# Report results
proc check::fail {message} {
  variable failures
  incr failures
  puts "FAIL: $message"
}

proc check::pass {message} {
  puts "ok: $message"
}

proc check::abort {message} {
  variable name
  puts "FAIL: $message"
  puts "$name: FAIL (check could not run)"
  exit 2
}

proc check::finish {summary} {
  variable failures
  variable name
  if {$failures > 0} {
    puts "$name: FAIL ($failures failed, $summary)"
    exit 1
  }
  puts "$name: PASS ($summary)"
  exit 0
}

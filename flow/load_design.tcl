# Design loading

source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Read the previous stage, or the netlist at the start
set from_db [info exists ::env(FLOW_INPUT_DB)]
if {$from_db} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design plaice_lwe
}

# Name the supply pins of every cell, for each stage that adds cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Constrain and set the wire model
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Give M8 and M9 the extraction rules' resistance, which the kit's layer data leaves at zero and the drop analysis rejects
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Free scan_en and test_mode, so that both get buffer trees and the shift and
# bypass paths are repaired too
unset_case_analysis [get_ports {scan_en test_mode}]

# Limit the routing layers once tracks exist
if {$from_db} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Save this stage as a database and a DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "saved $build_dir/$name.odb and .def"
}

# Normalize hierarchy separators so that queries match either spelling
proc plain_name {name} {
  return [string map {/ . \\ {}} $name]
}

# Find the port that a clock pin is driven from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

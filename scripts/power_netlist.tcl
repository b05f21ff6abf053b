# Netlist classes for the power breakdown

foreach name {POWER_DB POWER_NETLIST POWER_LOADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(POWER_DB) holds no design"
}
puts "power_netlist: $::env(POWER_DB), [llength [$block getInsts]] instances"

# Functional clocks first, so that the scan clock stops at the clock muxes
set clock_ports {core_clk pkt_clk rx_clk ts_clk scan_clk}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Names as the timer and the activity file spell them, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Units are the top level's own instances (u_*); the clock tree builder copies net names with dots into its cells
proc unit_of {name} {
  if {[regexp {^(u_[^.]*)\.} $name -> unit]} {
    return $unit
  }
  return (top)
}

# Walk each clock tree from its port
# Each queue entry is a net, its domain, the port, mux or gate it hangs from, its driver on the tree, and the nearest
# clock gate above it
array set clock_kind {}
array set clock_info {}
set clock_to_logic {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power_netlist: no clock port $port"
    continue
  }
  set queue [list [list [$bterm getNet] $port port:$port - -]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net domain source parent gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[info exists clock_kind($name)]} continue
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]

      # Buffers and inverters of the tree
      if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
        set clock_kind($name) [expr {$gate eq "-" ? "clock_buffer" : "clock_buffer_gated"}]
        set clock_info($name) [list $domain $source $parent $gate]
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $domain $source $name $gate]
        }
        continue
      }

      # Clock gates, and the muxes that pick the scan clock in test mode
      if {[regexp {lgcp} $master]} {
        if {$pin ne "CLK"} continue
        set clock_kind($name) clock_gate
        set clock_info($name) [list $domain $source $parent $gate]
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $domain gate:$name $name $name]
        }
        continue
      }
      if {[regexp {^sg13g2_mux2} $master] && [string match *clk_mux.u_mux $name]} {
        if {$pin ni {A0 A1}} continue
        set clock_kind($name) clock_mux
        set clock_info($name) [list $domain $source $parent $gate]
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $domain mux:$name $name $gate]
        }
        continue
      }

      # Sinks
      if {$pin eq "CLK" || $pin eq "A_CLK"} {
        set clock_kind($name) sink
        set clock_info($name) [list $domain $source $parent $gate]
        continue
      }
      lappend clock_to_logic "$name/$pin"
    }
  }
}
puts "power_netlist: [array size clock_kind] instances on the clock trees, [llength $clock_to_logic] other pins on clock nets"
foreach pin $clock_to_logic {
  puts "power_netlist: clock net reaches $pin"
}

# Class of every instance
set netlist [open $::env(POWER_NETLIST) w]
puts $netlist "instance\tcell\tunit\tkind\tdomain\tsource\tparent\tgate"
set loads [open $::env(POWER_LOADS) w]
array set counts {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set info {- - - -}
  if {[info exists clock_info($name)]} {
    set info $clock_info($name)
  }
  if {[regexp {^RM_IHPSG13} $master]} {
    set kind sram
  } elseif {[regexp {^sg13g2_s?df|^sg13g2_dl[hl]} $master]} {
    set kind flop
  } elseif {[info exists clock_kind($name)] && $clock_kind($name) ne "sink"} {
    set kind $clock_kind($name)
  } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $master]} {
    set kind tie_fill_other
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set kind data_buffer
  } else {
    set kind logic
  }
  if {($kind eq "flop" || $kind eq "sram") && ![info exists clock_kind($name)]} {
    puts "power_netlist: $name has no clock from a port"
  }
  incr counts($kind)
  puts $netlist [join [list $name $master [unit_of $name] $kind {*}$info] \t]

  # Loads of the output, for the units of the unnamed cells
  set out [output_net $inst]
  if {$out ne "NULL" && $kind ne "tie_fill_other"} {
    set names {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend names [plain [[$iterm getInst] getName]]
      }
    }
    puts $loads [join [list $name {*}$names] \t]
  }
}
close $netlist
close $loads
foreach kind [lsort [array names counts]] {
  puts "power_netlist: $kind $counts($kind)"
}
puts "power_netlist: wrote $::env(POWER_NETLIST) and $::env(POWER_LOADS)"

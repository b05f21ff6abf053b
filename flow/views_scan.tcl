# Scan chain definition

source flow/views_lib.tcl
read_db [required_file $build_dir/final.odb]
set block [ord::get_db_block]
set path_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_dlyb*}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan inputs and scan outputs reached from a net through buffers and delay cells
proc scan_sinks {net} {
  global path_cells
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } else {
        foreach pattern $path_cells {
          if {[string match $pattern $master]} {
            lappend nets [[$inst findITerm X] getNet]
            break
          }
        }
      }
    }
  }
  return $found
}

# Read the chains as stitched, then follow each from its scan input in the final netlist
set chains {}
set channel [open [required_file $build_dir/scan_chains.txt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) domain (\w+) scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> index domain scan_in scan_out length]} {
    dict set chains $index [dict create domain $domain scan_in $scan_in scan_out $scan_out length $length flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict with chains $index { lappend flops $flop }
  } elseif {[string trim $line] ne ""} {
    error "scan_chains.txt: cannot read '$line'"
  }
}
close $channel

set flop_count 0
dict for {index chain} $chains {
  dict with chain {
    if {[llength $flops] != $length} {
      error "chain $index lists [llength $flops] flops for a length of $length"
    }
    set traced {}
    set sinks [scan_sinks [[$block findBTerm $scan_in] getNet]]
    while {1} {
      if {[llength $sinks] != 1} {
        error "chain $index forks or breaks after [llength $traced] flops: [list $sinks]"
      }
      lassign [lindex $sinks 0] kind name
      if {$kind eq "port"} break
      lappend traced $name
      set inst [$block findInst $name]
      set tree [clock_domain_of_net [[$inst findITerm CLK] getNet]]
      if {$tree ne $domain} {
        error "chain $index: $name hangs on the $tree tree, not $domain"
      }
      set sinks [scan_sinks [[$inst findITerm Q] getNet]]
    }
    if {$name ne $scan_out} {
      error "chain $index ends at $name, not $scan_out"
    }
    if {$traced ne $flops} {
      error "chain $index: the final netlist shifts its flops in another order than scan_chains.txt"
    }
    incr flop_count $length
  }
}
puts "views: [dict size $chains] chains, $flop_count flops, traced through the final netlist"

# Take the tester's setup from the shift constraints: case values of the test ports and resets, and scan_clk's period
set channel [open [required_file constraints/shift.sdc]]
set text [read $channel]
close $channel
set held {}
foreach {line value ports} [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports \{?([^\]\}]+)\}?\]} $text] {
  foreach port $ports {
    if {$port in {test_mode scan_en} || [string match *_rst_n $port]} {
      dict set held $port $value
    }
  }
}
foreach port {test_mode scan_en core_rst_n pkt_rst_n rx_rst_n ts_rst_n} {
  if {![dict exists $held $port]} {
    error "constraints/shift.sdc holds no case value on $port"
  }
}
if {![regexp -line {^create_clock -name scan_clk -period ([\d.]+) \[get_ports scan_clk\]} $text -> period]} {
  error "constraints/shift.sdc creates no scan_clk"
}

# Write the definition
set lines [list "\{" "  \"comment\": \"Written by make views from scan_chains.txt, traced through the final database\"," \
  "  \"design\": \"$design\"," "  \"netlist\": \"$design.v\"," "  \"setup\": \{" "    \"hold\": \{"]
set entries [lmap {port value} $held {format "      %s: %d" [json_string $port] $value}]
lappend lines [join $entries ",\n"] "    \}," \
  [format "    \"shift_clock\": \{\"port\": \"scan_clk\", \"period_ns\": %.3f, \"frequency_mhz\": %.3f, \"edge\": \"rise\"\}" $period [expr {1000.0 / $period}]] \
  "  \}," "  \"chains\": \["
set entries {}
dict for {index chain} $chains {
  dict with chain {
    # Name the flops as the netlist does, without the database's escapes
    set names [join [lmap flop $flops {format "        %s" [json_string [string map {\\ ""} $flop]]}] ",\n"]
    lappend entries [join [list "    \{" \
      "      \"index\": $index, \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out]," \
      "      \"domain\": \"$domain\", \"length\": $length," "      \"flops\": \[" $names "      \]" "    \}"] \n]
  }
}
lappend lines [join $entries ",\n"] "  \]" "\}"
set channel [open $views_dir/${design}_scan.json w]
puts $channel [join $lines \n]
close $channel
puts "views: wrote $views_dir/${design}_scan.json"

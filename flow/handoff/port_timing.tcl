proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc keep {figures key value side} {
  if {[dict exists $figures {*}$key]} {
    set value [tcl::mathfunc::$side $value [dict get $figures {*}$key]]
  }
  dict set figures {*}$key $value
  return $figures
}

# PORT FIGURES
# The block and its models are measured alike, with the drivers and loads of
# the block's constraints, so the driver delays at the clock and data pins
# count in both. Setup is the data delay from the port less the capture clock
# latency plus the setup time, and hold the latency less the data delay plus
# the hold time, as write_timing_model defines them. Clock uncertainty and
# reconvergence credit are left out, since the chip adds its own.
proc input_figures {port} {
  set figures {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set figure setup
        set value [expr {$data - $latency + [$end margin]}]
      } else {
        set figure hold
        set value [expr {$latency - $data + [$end margin]}]
      }
      set figures [keep $figures [list [get_name [$end target_clk]] $figure $rf] $value max]
    }
  }
  return $figures
}

# Clock-to-output is read from the output's own arrivals after the launching
# edge, so that no exception and no path order decides which path counts.
proc output_figures {port} {
  sta::find_timing
  set figures {}
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} continue
        set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set figure [dict get {min out_min max out_max} $side]
        set figures [keep $figures [list $clock $figure $rf] [expr {[$path arrival] - $edge}] $side]
      }
      $paths finish
    }
  }

  # Slew at the port
  # The pin's slew is one figure for all of its arcs, so it is written once
  # for each clock that launches the output.
  foreach clock [dict keys $figures] {
    foreach rf {rise fall} {
      foreach side {min max} {
        dict set figures $clock slew_$side $rf [$vertex slew $rf $side]
      }
    }
  }
  return $figures
}

# Clock insertion, from the pin's driver to the earliest and the latest
# register clock pin. A model states its own part as clock tree path arcs,
# which only count with -include_internal_latency.
proc clock_figures {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set figures {}
  set rf ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> rf]} continue
    if {$rf ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      set figures [keep $figures [list insertion_min $rf] [expr {$early * 1e-12}] min]
      set figures [keep $figures [list insertion_max $rf] [expr {$late * 1e-12}] max]
    }
  }
  return $figures
}

proc write_clock_figures {handle corner} {
  set count 0
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    dict for {figure by_rf} [clock_figures $clock] {
      dict for {rf value} $by_rf {
        puts $handle "$corner,$clock,clock,$clock,$figure,$rf,[ps $value]"
        incr count
      }
    }
  }
  return $count
}

# One line a figure; a port with none gets a line of its own, so that every
# port is accounted for. The suffix names figures taken at another load.
proc open_figures {file} {
  set handle [open $file w]
  puts $handle "corner,port,direction,clock,figure,transition,ps"
  return $handle
}

proc write_figures {handle corner directions {suffix ""}} {
  set count 0
  foreach direction $directions {
    set ports [lsort -dictionary [lmap port [all_${direction}s] { get_name $port }]]
    foreach port $ports {
      if {$port in {clk reg_clk}} continue
      set figures [${direction}_figures $port]
      if {![dict size $figures]} {
        puts $handle "$corner,$port,$direction,,none,,"
      }
      dict for {clock by_figure} $figures {
        dict for {figure by_rf} $by_figure {
          dict for {rf value} $by_rf {
            puts $handle "$corner,$port,$direction,$clock,$figure$suffix,$rf,[ps $value]"
            incr count
          }
        }
      }
    }
  }
  return $count
}

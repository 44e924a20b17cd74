source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $layout_dir/3_place.odb
read_constraints
estimate_parasitics -placement
set report_file $layout_dir/3_place_paths.rpt

# PATH CLASSES
# The worst path of each class that the plan's closure section names, at SS on placement wires.
set classes [list \
  "Karatsuba expansion from select" [list -from [get_cells {u_inverter.u_expand.select*}]] \
  "multiplier reduction" [list -to [get_cells {u_inverter.g_multiplier*.u_multiplier.*}]] \
  "raw TREADY" [list -from [get_ports m_axis_q_tready]] \
  "APB crossing bound" [list -from [get_cells {u_apb.req_address* u_apb.req_write_data* u_apb.req_strobe* u_apb.req_write$*}]] \
  "freeze" [list -from [get_cells {u_stall.*}]] \
]

set report [open $report_file w]
foreach {name arguments} $classes {
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$arguments] 0]
  if {$path eq ""} {
    error "no path in class $name"
  }
  set line [format "class %-34s %+7.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts $line
}

# SLACK HISTOGRAM
# Every endpoint captured by clk, in 20 ps bins of setup slack at SS.
set bin_ps 20
set counts [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_clocks clk] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 100000] {
  set bin [expr {int(floor([get_property $path_end slack] / $bin_ps))}]
  dict incr counts $bin
  incr endpoints
}
puts $report "histogram of setup slack at SS, clk endpoints: $endpoints, bins of $bin_ps ps"
foreach bin [lsort -integer [dict keys $counts]] {
  set line [format "bin %+5d to %+5d ps %6d" [expr {$bin * $bin_ps}] [expr {($bin + 1) * $bin_ps}] [dict get $counts $bin]]
  puts $report $line
}
close $report
puts "paths: $report_file"

# Delay cells for hold misses

# Put a delay cell in front of each endpoint within the margin of hold, again until the margin is
# met, at most three times an endpoint
# repair_timing leaves the top's port paths into the gated skid buffer registers unrepaired
# (RSZ-0064), although their setup slack is large.
proc delay_hold_misses {margin cell_name prefix} {
  # Take the cell of the first corner's library, since insert_buffer wants one
  set cell [lindex [get_lib_cells $cell_name] 0]
  set delays 0

  # List the endpoints before any edit, since an edit frees the timer's paths
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    for {set round 0} {$round < 3} {incr round} {
      set slack [get_property [find_timing_paths -path_delay min -to $pin] slack]
      if {$slack >= $margin} {
        break
      }
      incr delays
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${prefix}_$delays -net_name ${prefix}_net_$delays
      puts "Hold delay: cell $delays before $pin_name at [format %.1f $slack] ps"
    }
    set slack [get_property [find_timing_paths -path_delay min -to $pin] slack]
    puts "Hold delay: $pin_name ends at [format %.1f $slack] ps"
  }
  puts "Hold delay: $delays cells added"
}

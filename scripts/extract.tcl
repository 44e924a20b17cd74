set check_name extract
source [file join [file dirname [info script]] read_layout.tcl]

read_cells
read_final_def

# The kit has one set of extraction rules, used for every corner.
set spef [check_env CHECK_SPEF]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file $platform_dir/rcx_patterns.rules]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  check_fail "extraction wrote no $spef"
}

# The file is read back, so that a reader's error shows here and not in the checks that use it.
read_corners TT
if {[catch {read_spef $spef} message]} {
  file delete $spef
  check_fail "cannot read back $spef: $message"
}
puts "CHECK PASS extract: $spef"

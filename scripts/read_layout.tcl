# SETTINGS
# Each check script sources this file in its own session, and takes its settings from the environment.
proc check_fail {message} {
  puts "CHECK FAIL $::check_name: $message"
  exit 1
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    check_fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    check_fail "cannot read $path"
  }
  return $path
}

set platform_dir [check_env PLATFORM_DIR [check_env FLOW_HOME]/platforms/asap7]
set check_dir [check_env CHECK_DIR]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
file mkdir $check_dir
set_thread_count [check_env CHECK_THREADS 4]

# TECHNOLOGY AND CELLS
proc read_cells {} {
  global platform_dir macro_masters
  read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L SL R} {
    read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_masters {
    read_lef [need_file $platform_dir/lef/$macro.lef]
  }
}

# Corners are named by the kit's Liberty suffix (SS, TT, FF). The SRAM views have one corner only.
proc read_corners {corners} {
  global platform_dir macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      foreach vt {LVT SLVT RVT} {
        set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
          check_fail "expected one Liberty file for $group $vt $corner, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner [need_file $platform_dir/lib/NLDM/$macro.lib]
    }
  }
}

proc read_final_def {} {
  set def [need_file [check_env CHECK_DEF]]
  read_def $def
  puts "read $def"
}

# Every placed cell that is not a filler, tap or decap must have a timing view.
proc check_linked {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend missing [$master getName]
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    check_fail "no Liberty view for [join [lrange $missing 0 9] {, }]"
  }
}

proc read_parasitics {} {
  set spef [need_file [check_env CHECK_SPEF]]
  read_spef $spef
  puts "read $spef"
}

# The SDC takes the clocks as propagated once clock_tree_built is set, as sign-off reads it.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  puts "read $sdc"
}

proc write_figures {file figures} {
  set channel [open $file w]
  foreach {name value} $figures {
    puts $channel "$name $value"
    puts "FIGURE $name $value"
  }
  close $channel
}

# ARGUMENTS
set output [lindex $argv 0]
set skip {}
set lef_files {}
set liberty_files {}
set mode lib
foreach argument [lrange $argv 1 end] {
  switch -- $argument {
    -skip { set mode skip }
    -lef { set mode lef }
    -lib { set mode lib }
    default {
      switch $mode {
        skip { lappend skip $argument }
        lef { lappend lef_files $argument }
        lib { lappend liberty_files $argument }
      }
      set mode lib
    }
  }
}
if {$output eq "" || [llength $liberty_files] == 0} {
  puts stderr "usage: tclsh scripts/cell_models.tcl OUTPUT.v \[-skip MODULE ...\] \[-lef FILE ...\] LIBERTY ..."
  exit 2
}

proc fail {message} {
  puts stderr "cell_models: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# LIBERTY EXPRESSIONS
# Operators: ! and ' for NOT, * & and a blank for AND, + | for OR, ^ for XOR.
proc verilog_expression {text cell} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S} $text]
  set result {}
  set previous_operand 0
  foreach token $tokens {
    set is_operand [regexp {^([A-Za-z_][A-Za-z0-9_]*|[01])$} $token]
    if {$token eq "'"} {
      fail "$cell: postfix NOT in \"$text\" is not supported"
    }
    if {($is_operand || $token eq "(" || $token eq "!") && $previous_operand} {
      lappend result &
    }
    switch -- $token {
      ! { lappend result ~ }
      * - & { lappend result & }
      + - | { lappend result | }
      ^ { lappend result ^ }
      ( - ) { lappend result $token }
      0 { lappend result 1'b0 }
      1 { lappend result 1'b1 }
      default {
        if {!$is_operand} {
          fail "$cell: cannot read \"$text\""
        }
        lappend result $token
      }
    }
    set previous_operand [expr {$is_operand || $token eq ")"}]
  }
  return [join $result " "]
}

# LIBERTY GROUPS
# A cell is kept as its pins with their attributes, its ff or latch group and its clock-gating kind.
# Every other group is passed over.
proc parse_liberty {path cells_var} {
  upvar $cells_var cells
  set stack {}
  set cell ""
  foreach line [split [read_text $path] "\n"] {
    regsub -all {"[^"]*"} $line {""} bare
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group name]} {
      set name [string trim $name " \""]
      lappend stack [list $group $name]
      switch -- $group {
        cell {
          set cell $name
          dict set cells $cell [dict create pins {} ff {} latch {} icg {}]
        }
        pin {
          if {[llength $stack] == 3 && $cell ne ""} {
            dict set cells $cell pins $name {}
          }
        }
        ff - latch {
          if {$cell ne ""} {
            set names [split [string map {" " ""} $name] ,]
            dict set cells $cell $group [dict create state [lindex $names 0] complement [lindex $names 1]]
          }
        }
        statetable {
          if {$cell ne ""} {
            dict set cells $cell statetable 1
          }
        }
      }
    } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> key value]} {
      set value [string trim $value " \""]
      set depth [llength $stack]
      set top [lindex $stack end]
      if {$cell ne ""} {
        if {$depth == 2 && $key eq "clock_gating_integrated_cell"} {
          dict set cells $cell icg $value
        } elseif {$depth == 3 && [lindex $top 0] eq "pin"} {
          dict set cells $cell pins [lindex $top 1] $key $value
        } elseif {$depth == 3 && [lindex $top 0] in {ff latch}} {
          dict set cells $cell [lindex $top 0] $key $value
        }
      }
    }
    set closing [regexp -all {\}} $bare]
    set opening [regexp -all {\{} $bare]
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line]} {
      incr opening -1
    }
    if {$opening != 0} {
      fail "$path: unexpected brace in \"$line\""
    }
    for {set i 0} {$i < $closing} {incr i} {
      if {[llength [lindex $stack end]] && [lindex $stack end 0] eq "cell"} {
        set cell ""
      }
      set stack [lrange $stack 0 end-1]
    }
  }
  if {[llength $stack] != 0} {
    fail "$path: unbalanced groups at the end of the file"
  }
}

# LEF MACROS
proc parse_lef {path macros_var} {
  upvar $macros_var macros
  set macro ""
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      dict set macros $macro {}
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set macros $macro $pin signal
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      dict set macros $macro $pin supply
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*\$" $line]} {
      set pin ""
    } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
      set macro ""
    }
  }
}

# MODULE TEXT
# Each output is written as its Liberty function, so that an unknown input reaches it only where the
# function depends on it.
proc clock_edge {expression cell} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s*$} $expression -> pin]} {
    return "posedge $pin"
  }
  if {[regexp {^\s*!\s*([A-Za-z_]\w*)\s*$} $expression -> pin]} {
    return "negedge $pin"
  }
  fail "$cell: clock \"$expression\" is not a single pin"
}

proc cell_module {cell body} {
  set inputs {}
  set outputs {}
  dict for {pin attributes} [dict get $body pins] {
    set direction [expr {[dict exists $attributes direction] ? [dict get $attributes direction] : ""}]
    switch -- $direction {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
      internal { }
      default { fail "$cell: pin $pin has direction \"$direction\"" }
    }
  }
  set lines {}
  lappend lines "module $cell ([join [concat $outputs $inputs] {, }]);"
  foreach pin $inputs {
    lappend lines "  input $pin;"
  }
  foreach pin $outputs {
    lappend lines "  output $pin;"
  }

  # Clock gate: the enable is latched while the clock is low.
  set icg [dict get $body icg]
  if {$icg ne ""} {
    if {$icg ne "latch_posedge_precontrol"} {
      fail "$cell: clock gate kind $icg is not supported"
    }
    set roles {}
    dict for {pin attributes} [dict get $body pins] {
      foreach role {clock enable test out} {
        if {[dict exists $attributes clock_gate_${role}_pin]} {
          dict set roles $role $pin
        }
      }
    }
    foreach role {clock enable out} {
      if {![dict exists $roles $role]} {
        fail "$cell: clock gate without a $role pin"
      }
    }
    set enable [dict get $roles enable]
    if {[dict exists $roles test]} {
      append enable " | [dict get $roles test]"
    }
    set clock [dict get $roles clock]
    lappend lines "  reg enable_latched;"
    lappend lines "  always @(*) if (!$clock) enable_latched = $enable;"
    lappend lines "  assign [dict get $roles out] = $clock & enable_latched;"
    lappend lines "endmodule"
    return [join $lines "\n"]
  }
  if {[dict exists $body statetable]} {
    fail "$cell: a state table outside a clock gate is not supported"
  }

  # Flip-flop
  set ff [dict get $body ff]
  if {[dict size $ff]} {
    set state [dict get $ff state]
    lappend lines "  reg $state;"
    if {[dict get $ff complement] ne ""} {
      lappend lines "  wire [dict get $ff complement] = ~$state;"
    }
    foreach key {clocked_on next_state} {
      if {![dict exists $ff $key]} {
        fail "$cell: ff without $key"
      }
    }
    set events [list [clock_edge [dict get $ff clocked_on] $cell]]
    set branches {}
    foreach {key value} {clear 1'b0 preset 1'b1} {
      if {[dict exists $ff $key]} {
        lappend lines "  wire async_$key = [verilog_expression [dict get $ff $key] $cell];"
        lappend events "posedge async_$key"
        lappend branches "if (async_$key) $state <= $value;"
      }
    }
    set next [verilog_expression [dict get $ff next_state] $cell]
    lappend lines "  always @([join $events { or }])"
    if {[llength $branches]} {
      lappend lines "    [join $branches { else }] else $state <= $next;"
    } else {
      lappend lines "    $state <= $next;"
    }
  }

  # Latch
  set latch [dict get $body latch]
  if {[dict size $latch]} {
    set state [dict get $latch state]
    lappend lines "  reg $state;"
    if {[dict get $latch complement] ne ""} {
      lappend lines "  wire [dict get $latch complement] = ~$state;"
    }
    foreach key {enable data_in} {
      if {![dict exists $latch $key]} {
        fail "$cell: latch without $key"
      }
    }
    set enable [verilog_expression [dict get $latch enable] $cell]
    set data [verilog_expression [dict get $latch data_in] $cell]
    lappend lines "  always @(*) if ($enable) $state = $data;"
  }

  # Outputs
  foreach pin $outputs {
    set attributes [dict get $body pins $pin]
    if {[dict exists $attributes function]} {
      lappend lines "  assign $pin = [verilog_expression [dict get $attributes function] $cell];"
    } elseif {[dict exists $attributes state_function]} {
      lappend lines "  assign $pin = [verilog_expression [dict get $attributes state_function] $cell];"
    } else {
      fail "$cell: output $pin has no function"
    }
  }
  lappend lines "endmodule"
  return [join $lines "\n"]
}

# READ
set cells [dict create]
foreach path $liberty_files {
  parse_liberty $path cells
}
set macros [dict create]
foreach path $lef_files {
  parse_lef $path macros
}

# WRITE
# Cells with a model in the project are skipped. A LEF cell with supply pins alone (tap, filler, decap)
# becomes an empty module.
set text {}
set written 0
dict for {cell body} $cells {
  if {$cell in $skip} {
    continue
  }
  lappend text [cell_module $cell $body]
  incr written
}
set empty 0
dict for {macro pins} $macros {
  if {[dict exists $cells $macro] || $macro in $skip} {
    continue
  }
  set signals {}
  dict for {pin use} $pins {
    if {$use eq "signal"} {
      lappend signals $pin
    }
  }
  if {[llength $signals] == 0} {
    lappend text "module $macro ();\nendmodule"
    incr empty
  }
}
set channel [open $output w]
puts $channel "// Written by scripts/cell_models.tcl from the kit's Liberty and LEF files."
puts $channel "`timescale 1ns/1ps"
puts $channel [join $text "\n\n"]
close $channel
puts "cell_models: $written cells from Liberty and $empty supply-only cells from LEF in $output"

# ----------------------------------------------------------------------------
# macro_view.tcl : register file Liberty without internal power
# ----------------------------------------------------------------------------

set source_lib $::env(MACRO_LIB_IN)
set target_lib $::env(MACRO_LIB_OUT)
set macro_name [file rootname [file tail $source_lib]]

proc fail {message} {
  puts "MACRO VIEW FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Remove internal power groups
# ----------------------------------------------------------------------------
set stream [open $source_lib r]
set text [read $stream]
close $stream

# Each group runs from its keyword to the brace that closes it. Braces inside
# quoted strings are skipped, and the group's own line goes with it.
set kept ""
set removed 0
set position 0
while {[regexp -indices -start $position {\n[ \t]*internal_power[ \t]*\([^)]*\)[ \t]*\{} $text match]} {
  lassign $match group_start open_brace
  set depth 1
  set quoted 0
  set index [expr {$open_brace + 1}]
  set length [string length $text]
  while {$depth > 0 && $index < $length} {
    set character [string index $text $index]
    if {$character eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {!$quoted && $character eq "\{"} {
      incr depth
    } elseif {!$quoted && $character eq "\}"} {
      incr depth -1
    }
    incr index
  }
  if {$depth > 0} {
    fail "unclosed internal_power group at character $group_start of $source_lib"
  }
  append kept [string range $text $position [expr {$group_start - 1}]]
  set position $index
  incr removed
}
append kept [string range $text $position end]

if {$removed == 0} {
  fail "$source_lib has no internal_power group"
}
if {[regexp {internal_power|rise_power|fall_power} $kept]} {
  fail "power tables are left in the copy of $source_lib"
}

# ----------------------------------------------------------------------------
# Write and read back
# ----------------------------------------------------------------------------
file mkdir [file dirname $target_lib]
set draft $target_lib.draft
set stream [open $draft w]
puts -nonewline $stream $kept
close $stream

if {[catch {read_liberty $draft} message]} {
  file delete $draft
  fail "the copy does not parse: $message"
}
if {[llength [get_lib_cells -quiet $macro_name/$macro_name]] != 1} {
  file delete $draft
  fail "the copy holds no cell $macro_name"
}

file rename -force $draft $target_lib
puts "$target_lib: $removed internal_power groups removed from $source_lib"

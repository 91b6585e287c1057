# ----------------------------------------------------------------------------
# stage_cells.tcl : instance list of one stage database
# ----------------------------------------------------------------------------

set_thread_count 1
read_db $::env(STAGE_ODB)

# Rows of name, master and, for hold cells, the pin that the chain ends on.
# The walk goes through later hold cells of the same chain.
proc chain_end {inst} {
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          return port/[$bterm getName]
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[string match hold* [$load_inst getName]]} {
            lappend next $load_inst
          } else {
            return [$load_inst getName]/[[$load getMTerm] getName]
          }
        }
      }
    }
    set frontier $next
  }
  return "-"
}

set channel [open $::env(STAGE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} {
    continue
  }
  set end ""
  if {[string match hold* [$inst getName]]} {
    set end [chain_end $inst]
  }
  puts $channel [string map {\\ {}} "[$inst getName] [$master getName] $end"]
}
close $channel

# ----------------------------------------------------------------------------
# measure_spares_used_open.tcl : a spare listed as used that drives nothing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

set members [lindex [dict values [spare_clusters]] 0]
set spare [lsearch -inline -glob [lmap inst $members {$inst getName}] *_ao0]
if {$spare eq ""} {
  error "no AO21 in the first spare cluster"
}
set channel [open $::env(CASE_DIR)/spares_used.tsv w]
puts $channel "name\tmaster\tx\ty\tcluster\tused\tdrives"
puts $channel "$spare\tAO21x1_ASAP7_75t_R\t0\t0\t0\tyes\teco_case_net"
close $channel
puts "listed $spare as driving eco_case_net"
puts "expected miss: used spare $spare does not drive eco_case_net"

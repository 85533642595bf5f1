source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# TIE CELLS
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# SYNTHESIS BUFFERS
# Synthesis buffers go before global placement, so that the timing-driven placer sizes and buffers from the real wire
# lengths. The spare groups go in after this stage (flow/spares.py), so neither step touches them. The buffers are
# named one by one, since remove_buffers without a list strips every buffer of the block, and the buffers of the
# reset nets stay, since the reset tree lost its buffers to a removal once (r21).
set removed {}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  if {[llength [lsearch -all -regexp [lmap net $nets {$net getName}] {reset}]] > 0} {
    incr kept
    continue
  }
  lappend removed [$inst getName]
}
puts "synthesis buffers removed: [llength $removed], kept on reset nets: $kept"
if {[llength $removed] > 0} {
  remove_buffers {*}[get_cells $removed]
}

write_db $::env(STAGE_DB)

# Bad input: one flop of the clk_reg chain moved onto clk_core.
source [file join [file dirname [info script]] load_case.tcl]
foreach inst [$block getInsts] {
  if {[string match u_reg_bridge.reg_state* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm clk_core] getNet]
    break
  }
}
write_def $::env(CASE_OUT)

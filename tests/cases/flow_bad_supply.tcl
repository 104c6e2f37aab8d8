# Cell with an open supply pin

# Disconnect the VDD pin of the first standard cell
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    puts "check_damaged: disconnected [$inst getName]/VDD"
    break
  }
}
check_supplies {VDD VSS}

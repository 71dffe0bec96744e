read_db $::env(INPUT_DB)

# A buffer slipped between u_bank2's res_data[5] and its clamp, as an unguarded repair would
# do. The buffer is on VDD_AON and sees the bank output unclamped.
set block [ord::get_db_block]
set bank [$block findInst u_bank2]
set net [[$bank findITerm {res_data[5]}] getNet]
set clamp ""
foreach iterm [$net getITerms] {
  if {[string match *u_clamp* [[$iterm getInst] getName]]} {
    set clamp $iterm
  }
}
if {$clamp eq ""} {
  error "u_bank2/res_data\[5\] reaches no clamp"
}

# The flow holds bank output nets and clamps as dont_touch.
$net setDoNotTouch 0
[$clamp getInst] setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_unclamped_buffer]
set location [[$clamp getInst] getLocation]
$buffer setLocation [lindex $location 0] [lindex $location 1]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block case_unclamped_net]
$clamp disconnect
$clamp connect $buffered
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
[$buffer findITerm VDD] connect [$block findNet VDD_AON]
[$buffer findITerm VSS] connect [$block findNet VSS]

write_db $::env(OUTPUT_DB)

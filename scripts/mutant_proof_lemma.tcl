set work $::env(PROOF_WORK)
set model $::env(PROOF_MODEL)
set checker_file $::env(PROOF_CHECKER_FILE)
set checker $::env(PROOF_CHECKER)

yosys read_verilog scripts/mutant_proof_sram.v
foreach file [lsort [glob $work/rtl/*.v]] {
  yosys read_verilog $file
}
yosys hierarchy -check -top edisto_rfe

if {$model eq "lookup"} {
  # LOOKUP CORE ALONE
  # The tag unit, the pending-miss table and the line locks share the lookup clock, and one step of the model
  # is one edge of it. Every other unit, the clock gates and the data SRAMs are cut out, so their outputs are
  # free inputs in every step. The stretched core reset and the tag clear request, which sit on core_clk,
  # become free inputs too. The two tag SRAMs of bank 2 keep one word each, chosen freely in the first step
  # (scripts/mutant_proof_tag_word.v); the checker ties both choices together and speaks only of that word.
  # Every other tag word, in every bank, reads as a free value.
  foreach instance {u_reg_bridge u_reg_reset_sync u_core_reset_reg_sync u_core_reset_sync u_regs u_cand u_rob
                    u_axi u_fill u_asm u_lookup_gate u_reorder_gate u_fill_gate u_assembler_gate} {
    yosys select -assert-count 1 edisto_rfe/c:$instance
    yosys expose -evert edisto_rfe/c:$instance
  }
  yosys select -assert-count 16 edisto_rfe/c:data_sram*
  yosys expose -evert edisto_rfe/c:data_sram*
  yosys setattr -mod -set keep_hierarchy 1 fakeram_32x46
  yosys proc
  yosys flatten
  foreach macro {4 5} {
    yosys select -assert-count 1 "edisto_rfe/c:u_tag.macro\[\[\]$macro\].sram.macro"
    yosys chtype -set fakeram_32x46_tracked "edisto_rfe/c:u_tag.macro\[\[\]$macro\].sram.macro"
  }
  yosys read_verilog scripts/mutant_proof_tag_word.v
  yosys proc
  yosys setattr -mod -unset keep_hierarchy fakeram_32x46
  yosys hierarchy -top edisto_rfe
  yosys flatten

  # The reference counts decide only which way is free to be a victim, and no lemma speaks of them, so the
  # zero flags that the pending-miss stage reads become free inputs and the counts drop out of the model.
  yosys select -assert-count 1 w:u_lock.lookup_count_zero
  yosys cutpoint w:u_lock.lookup_count_zero
  yosys expose -input w:core_rst w:u_tag.clear_request_q
  yosys expose -input w:*.proof_stored w:*.proof_idle
  yosys memory
  yosys opt_clean
  yosys setundef -anyseq
  yosys rename edisto_rfe lookup
  set top lookup
  set clock u_lookup_gate.gated_clk
} elseif {$model eq "full"} {
  # WHOLE DESIGN
  # As in the mutant proofs: one step is one core_clk cycle, the register port side is cut out, and every
  # SRAM returns free words. The line locks, the fill path and the AXI master are cut out too, so that a
  # fill may end on any fetching entry in any cycle and the lock flags, counts and wakes are free inputs.
  foreach instance {u_reg_bridge u_reg_reset_sync u_core_reset_reg_sync u_lock u_fill u_axi} {
    yosys select -assert-count 1 edisto_rfe/c:$instance
    yosys expose -evert edisto_rfe/c:$instance
  }
  yosys proc
  yosys flatten
  yosys select -assert-count 24 w:*.proof_access_toggle
  yosys expose -input w:*.proof_stored w:*.proof_idle
  # The inputs of the cut units, gated clocks among them, are read by nothing and stop being ports.
  yosys delete -port o:u_lock.* o:u_fill.* o:u_axi.*
  yosys memory
  yosys opt_clean
  yosys async2sync t:\$adff t:\$adffe
  yosys dffunmap
  yosys opt_clean
  yosys rename edisto_rfe full
  yosys write_json $work/flat.json
  yosys log [exec python3 scripts/mutant_proof_gates.py $work/flat.json $work/cycle.json core_clk]
  yosys design -reset
  yosys read_json $work/cycle.json
  yosys setundef -anyseq
  set top full
  set clock core_clk
} else {
  error "unknown model $model"
}

yosys write_json $work/design.json
yosys design -reset
yosys read_verilog $checker_file
yosys hierarchy -top $checker
yosys proc
yosys write_json $work/checker.json
yosys log [exec python3 scripts/mutant_proof_lemma.py $work/design.json $work/checker.json $checker $clock prove $work/joined.json]

yosys design -reset
yosys read_verilog scripts/mutant_proof_fold.v
yosys read_verilog $checker_file
yosys read_json $work/joined.json
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt -fast -nodffe -nosdff
yosys write_rtlil $work/joined.il

# AIGER
yosys techmap
yosys opt -fast -nodffe -nosdff
yosys dffunmap
yosys aigmap
yosys setundef -anyseq
yosys setundef -init -zero
yosys opt_clean
yosys select -assert-none t:\$dlatch t:\$_DLATCH_*
yosys stat
yosys write_aiger -zinit -map $work/lemma.map $work/lemma.aig

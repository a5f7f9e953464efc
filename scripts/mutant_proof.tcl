set work $::env(PROOF_WORK)
set differ $::env(PROOF_DIFFER)
set tag_memory $::env(PROOF_TAG_MEMORY)
set assume_file $::env(PROOF_ASSUME_FILE)
set assume_module $::env(PROOF_ASSUME)

# GOLD AND GATE
# The register port side runs on reg_clk, so the bridge and the two reg_clk reset synchronizers are cut
# out: their outputs become inputs that both designs share, and their inputs become compared outputs.
# With PROOF_TAG_MEMORY set to 1 the tag SRAMs keep their contents, from the bench's model.
set models 24
if {$tag_memory eq "1"} {
  set models 16
}
foreach side {gold gate} {
  yosys design -reset
  yosys read_verilog scripts/mutant_proof_sram.v
  if {$tag_memory eq "1"} {
    yosys read_verilog -overwrite tb/fakeram_32x46.v
  }
  foreach file [lsort [glob $work/$side/rtl/*.v]] {
    yosys read_verilog $file
  }
  yosys hierarchy -check -top edisto_rfe
  foreach instance {u_reg_bridge u_reg_reset_sync u_core_reset_reg_sync} {
    yosys select -assert-count 1 edisto_rfe/c:$instance
    yosys expose -evert edisto_rfe/c:$instance
  }
  yosys proc
  yosys flatten

  # SRAM MODELS
  yosys select -assert-count $models w:*.proof_access_toggle
  yosys expose w:*.proof_access_*
  yosys expose -input w:*.proof_stored w:*.proof_idle
  yosys memory
  yosys opt_clean

  # ONE CLOCK
  # The reset synchronizer's clear acts in the cycle that core_rst_n falls, and each gated unit loads only
  # in cycles whose gate enable is high.
  yosys async2sync t:\$adff t:\$adffe
  yosys dffunmap
  yosys opt_clean
  yosys rename edisto_rfe $side
  yosys write_json $work/$side.json
  yosys log [exec python3 scripts/mutant_proof_gates.py $work/$side.json $work/$side.cycle.json core_clk]
}

# MERGED MITER
yosys log [exec python3 scripts/mutant_proof_merge.py $work/gold.cycle.json $work/gate.cycle.json $differ $work/merged.json]
yosys design -reset
if {$assume_module ne ""} {
  # An invariant of rtl/ proved on its own is assumed of the gold design: a compare output counts only while
  # it has held in every cycle so far.
  yosys read_verilog $assume_file
  yosys hierarchy -top $assume_module
  yosys proc
  yosys write_json $work/assume.json
  yosys design -reset
  yosys log [exec python3 scripts/mutant_proof_lemma.py $work/merged.json $work/assume.json $assume_module core_clk assume $work/assumed.json]
  yosys read_verilog scripts/mutant_proof_fold.v
  yosys read_verilog $assume_file
  yosys read_json $work/assumed.json
  yosys hierarchy -top miter
  yosys proc
  yosys flatten
} else {
  yosys read_json $work/merged.json
  yosys hierarchy -top miter
}
yosys opt -fast -nodffe -nosdff

# HARNESS
# core_rst_n is the NAND of five free inputs. It can still take any value in any cycle, but random
# simulation then leaves the core out of reset long enough to reach its busy states.
yosys design -save full
yosys blackbox miter
yosys write_verilog -blackboxes $work/miter_ports.v
yosys design -load full
set ports [open $work/miter_ports.v]
set declarations {}
set names {}
set connections {}
foreach line [split [read $ports] "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:0\]\s+)?(\\\S+ |[A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
    if {$port eq "core_rst_n"} {
      lappend connections ".core_rst_n(~&proof_reset_votes)"
      continue
    }
    lappend declarations "  $direction $range$port;"
    lappend names $port
    lappend connections ".$port\($port\)"
  }
}
close $ports
if {[lsearch -exact $connections ".core_rst_n(~&proof_reset_votes)"] < 0} {
  error "the miter has no input core_rst_n"
}
set harness [open $work/harness.v w]
puts $harness "module harness ([join $names ", "], proof_reset_votes);"
puts $harness [join $declarations "\n"]
puts $harness "  input \[4:0\] proof_reset_votes;"
puts $harness "  miter proof ([join $connections ", "]);"
puts $harness "endmodule"
close $harness
yosys read_verilog $work/harness.v
yosys hierarchy -top harness
yosys flatten
yosys opt_clean

# AIGER
# Every flop starts at 0 in both designs, and every input, the resets included, is free in every cycle.
yosys techmap
yosys opt -fast -nodffe -nosdff
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys setundef -init -zero
yosys opt_clean
yosys select -assert-none t:\$dlatch t:\$_DLATCH_*
yosys stat
yosys write_aiger -zinit -map $work/miter.map $work/miter.aig

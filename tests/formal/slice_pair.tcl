# ===========================================================================
# slice_pair.tcl: original and mutated slice beside the pair harness
# ===========================================================================

# The stage (reach, lemma or equal) is the argument. FORMAL_ROOT names the project,
# FORMAL_MUTANT the mutant and FORMAL_MUTANT_RTL a copy of rtl/ with that
# mutant in it.

package require json

set stage      [lindex $argv 0]
set root       $::env(FORMAL_ROOT)
set here       [file join $root tests formal]
set mutant_dir $::env(FORMAL_MUTANT_RTL)

set channel [open [file join $root designs vrf_slice.json]]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Macros are cut out. The harness gives both copies one read value and
# compares their pins.
set macro_module fakeram_256x128
set macro_pins   {clk ce_in we_in addr_in wd_in rd_out}

# Internal nets that the harness reads, exposed as ports probe_NAME on both
# copies: the queue state that the lemma names, and entry 0 of bank 0 with
# what it is loaded from
set probes {
  count_q      u_write_buffer.count_q
  head_q       u_write_buffer.head_q
  choice_q     u_write_buffer.choice_q
  wb_push_q    u_write_buffer.wb_push_q
  wb_slot      u_write_buffer.wb_slot
  load_push    u_write_buffer.load_push
  read_grant   u_arbiter.read_grant
  load_addr_q  u_write_buffer.load_addr_q
  load_data_q  u_write_buffer.load_data_q
  wb_addr      u_write_buffer.wb_addr
  wb_data_q    u_write_buffer.wb_data_q
  entry_addr_q u_write_buffer.g_bank[0].g_entry[0].addr_q
  entry_data_q u_write_buffer.g_bank[0].g_entry[0].data_q
}

# ---------------------------------------------------------------------------
# Both copies
# ---------------------------------------------------------------------------

# Each copy is elaborated alone and renamed slice_original or slice_mutant.
# Its own assertions are dropped. Every flop starts at zero in both copies,
# so the two start from the same state.
foreach copy {original mutant} dir [list [file join $root rtl] $mutant_dir] {
  yosys design -reset
  set sources {}
  foreach file [dict get $design files] {
    lappend sources [file join $dir [file tail $file]]
  }
  yosys read_slang --top $top {*}$sources [file join $root tb models icg.sv] [file join $here macro_stubs.sv]
  yosys hierarchy -top $top
  yosys proc
  yosys chformal -remove
  yosys setundef -zero -init

  set list_file [file join [pwd] macros_$copy.txt]
  yosys tee -q -o $list_file select -list $top/t:$macro_module
  set channel [open $list_file]
  set cells [lsort [split [string trim [read $channel]] "\n"]]
  close $channel

  foreach {port net} $probes {
    yosys expose $top/w:[string map {[ ? ] ?} $net]
  }
  yosys expose -evert

  # macro pins become ports macroN_PIN, N in name order
  yosys cd $top
  set index 0
  foreach cell $cells {
    set name [lindex [split $cell /] 1]
    foreach pin $macro_pins {
      yosys rename $name.$pin macro${index}_$pin
    }
    incr index
  }
  foreach {port net} $probes {
    yosys rename $net probe_$port
  }
  yosys cd
  yosys rename $top slice_$copy
  yosys design -stash $copy
}

# ---------------------------------------------------------------------------
# Pair
# ---------------------------------------------------------------------------

yosys design -reset
yosys design -copy-from original -as slice_original slice_original
yosys design -copy-from mutant -as slice_mutant slice_mutant
set mutant [string toupper $::env(FORMAL_MUTANT)]
yosys read_verilog -formal -sv -D STAGE_[string toupper $stage] -D MUTANT_$mutant [file join $here slice_pair.sv]
yosys hierarchy -top slice_pair
yosys proc

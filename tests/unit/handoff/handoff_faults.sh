#!/bin/bash
# ============================================================================
# handoff_faults.sh : seeded RTL faults that the hand-off testbenches must catch
# ============================================================================

set -u

build=build/rtl_handoff/faults
verilator_flags="--binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style"
cells=${HANDOFF_CELLS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

declare -A sources
sources[inflight]="rtl/vws_pkg.sv rtl/vws_inflight.sv rtl/vws_clock_gate.sv $cells tests/unit/handoff/tb_vws_inflight.sv"
sources[handoff]="rtl/vws_pkg.sv rtl/vws_inflight.sv rtl/vws_extent_fifo.sv rtl/vws_extent_reader.sv rtl/vws_extent_out.sv
    rtl/vws_completion_cdc.sv rtl/vws_joint_reset.sv rtl/vws_sync.sv rtl/vws_reset_sync.sv rtl/vws_secded_encode.sv rtl/vws_secded_decode.sv
    rtl/vws_regfile_fifo.sv rtl/vws_clock_gate.sv macros/fakeregfile_64x64.sv $cells tests/unit/handoff/tb_vws_handoff.sv"

# name, testbench, run arguments joined by commas, file, sed expression.
# A seed among the arguments comes first and wins over the default one.
faults=(
    "clear_bypass     inflight  -                           rtl/vws_inflight.sv           /\&\& !clear_select\[entry\]$/d"
    "insert_bypass    inflight  -                           rtl/vws_inflight.sv           s/assign insert_hit = alloc_valid \&\& (alloc_frame == request_frame);/assign insert_hit = 1'b0;/"
    "recovering_hold  inflight  -                           rtl/vws_inflight.sv           s/match_hold <= recovering || insert_hit/match_hold <= insert_hit/"
    "full_table       inflight  -                           rtl/vws_inflight.sv           s/assign alloc_ready = free_found \&\& !recovering;/assign alloc_ready = !recovering;/"
    "generation       inflight  -                           rtl/vws_inflight.sv           s/generation\[member\] <= !generation\[member\];/generation[member] <= generation[member];/"
    "stray_pulse      inflight  -                           rtl/vws_inflight.sv           s/stray_completion <= clear_valid \&\& !clear_match;/stray_completion <= 1'b0;/"
    "word_validity    handoff   +scenario=traffic           rtl/vws_extent_reader.sv      s/(clean ? (word_written != decoded_extents) : finish_reads)/(clean ? 1'b1 : finish_reads)/"
    "queue_credit     handoff   +scenario=traffic           rtl/vws_extent_reader.sv      s/(reserved < (QUEUE_BITS+2)'(QUEUE_DEPTH))/(reserved <= (QUEUE_BITS+2)'(QUEUE_DEPTH))/"
    "rewind           handoff   +scenario=dev_reset         rtl/vws_extent_reader.sv      s/read_position <= committed_next;/read_position <= read_position;/"
    "open_pages       handoff   +scenario=sweep,+sweep_first=1,+sweep_last=1 rtl/vws_extent_reader.sv s/else if (dev_reset \&\& !output_valid) begin/else if (dev_reset) begin/"
    "finish_extent    handoff   +scenario=core_reset        rtl/vws_extent_reader.sv      s/assign dropping        = recovery \&\& !extent_open;/assign dropping        = recovery;/"
    "clean_early      handoff   +scenario=core_reset        rtl/vws_extent_reader.sv      s/(outstanding_pages == '0) \&\& (written_extents == '0)/(written_extents == '0)/"
    "count_dev_reset  handoff   +scenario=mixed             rtl/vws_extent_reader.sv      s/if (joint_reset) begin/if (dev_reset) begin/"
    "bad_word_queued  handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/assign word_accept = word_usable \&\& !word_bad;/assign word_accept = word_usable;/"
    "bad_word_flag    handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/if (word_bad) begin/if (word_accept \&\& (page_uncorrectable || frame_uncorrectable)) begin/"
    "stop_missing     handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/stopped <= 1'b1;/stopped <= 1'b0;/"
    "stop_kept        handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/stopped <= 1'b0;/stopped <= stopped;/"
    "cut_last_missing handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/assign page_last = head_last || cut_last;/assign page_last = head_last;/"
    "head_no_wait     handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/assign head_ready  = head_last || (queue_count > (QUEUE_BITS+1)'(1)) || word_accept || stopped;/assign head_ready  = 1'b1;/"
    "head_wait_stuck  handoff   +scenario=double_error      rtl/vws_extent_reader.sv      s/ || word_accept || stopped;/ || word_accept;/"
    "recovery_cut     handoff   +scenario=core_reset,+seed=4 rtl/vws_extent_out.sv         s/assign cut = recovery \&\& extent_tvalid \&\& extent_tready \&\& extent_tlast;/assign cut = 1'b0;/"
    "valid_in_reset   handoff   +scenario=dev_reset         rtl/vws_extent_out.sv         s/if (dev_reset || cut) begin/if (cut) begin/"
    "written_hold     handoff   +scenario=core_reset,+core_reset_stages=1,+dev_reset_stages=12 rtl/vws_extent_fifo.sv s/assign written_hold = (reset || recovering) \&\& !clean_dropped;/assign written_hold = 1'b0;/"
    "freed_words      handoff   +scenario=traffic           rtl/vws_extent_fifo.sv        s/\]\]) + COUNT_BITS'(1);/]]) + COUNT_BITS'(2);/"
    "inject_once      handoff   +scenario=traffic           rtl/vws_extent_fifo.sv        s/assign inject_fifo_taken = write_valid \&\& inject_fifo_armed;/assign inject_fifo_taken = 1'b0;/"
    "completion_drop  handoff   +scenario=core_reset        rtl/vws_completion_cdc.sv     s/assign write_enable       = completion_taken \&\& !completion_drop;/assign write_enable       = completion_taken;/"
    "crossing_full    handoff   +scenario=traffic           rtl/vws_completion_cdc.sv     s/completion_ready <= committed_entries < (POINTER_BITS+1)'(DEPTH);/completion_ready <= 1'b1;/"
    "crossing_wrap    handoff   +scenario=completion_burst  rtl/vws_completion_cdc.sv     s/(POINTER_BITS+1)'(stored_entries)/(POINTER_BITS+1)'(write_pointer - read_pointer_seen)/"
    "crossing_reset   handoff   +scenario=sweep,+sweep_last=0,+core_reset_stages=6,+dev_reset_stages=1 rtl/vws_completion_cdc.sv s/if (joint_reset) begin/if (core_reset_dev) begin/"
    "joint_unfiltered handoff   +scenario=close_resets      rtl/vws_joint_reset.sv        s/assign joint_reset = dev_reset \&\& core_reset_dev \&\& (\&both_history);/assign joint_reset = dev_reset \&\& core_reset_dev;/"
    "joint_short      handoff   +scenario=close_resets      rtl/vws_joint_reset.sv        s/(\&both_history)/(\&both_history[1:0])/"
    "joint_never      handoff   +scenario=both_reset        rtl/vws_joint_reset.sv        s/assign joint_reset = dev_reset \&\& core_reset_dev \&\& (\&both_history);/assign joint_reset = 1'b0;/"
)

# Names on the command line pick a subset
missed=0
for fault in "${faults[@]}"; do
    read -r name bench arguments file expression <<< "$fault"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    directory=$build/$name
    mkdir -p $directory
    sed -e "$expression" $file > $directory/$(basename $file)
    if cmp -s $file $directory/$(basename $file); then
        echo "BROKEN $name: the expression changes nothing in $file"
        missed=$((missed + 1))
        continue
    fi
    list=""
    for source in ${sources[$bench]}; do
        if [ "$source" = "$file" ]; then
            list="$list $directory/$(basename $file)"
        else
            list="$list $source"
        fi
    done
    if ! verilator $verilator_flags --top-module tb_vws_$bench -Mdir $directory/obj $list > $directory/build.log 2>&1; then
        echo "BROKEN $name: does not build"
        missed=$((missed + 1))
        continue
    fi
    if [ "$arguments" = "-" ]; then
        arguments=""
    fi
    timeout 300 $directory/obj/Vtb_vws_$bench ${arguments//,/ } +seed=1 > $directory/run.log 2>&1
    if grep -q '^PASS' $directory/run.log; then
        echo "MISSED $name"
        missed=$((missed + 1))
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $directory/run.log)"
    fi
done

exit $missed

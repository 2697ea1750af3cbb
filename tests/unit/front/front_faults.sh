#!/bin/bash
# ============================================================================
# front_faults.sh : seeded RTL faults that the unit testbenches must catch
# ============================================================================

set -u

build=build/rtl_front/faults
verilator_flags="--binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --output-split-cfuncs 0"
cells=${FRONT_CELLS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

declare -A sources
sources[ingress]="rtl/vws_pkg.sv rtl/vws_ingress.sv tests/unit/front/tb_vws_ingress.sv"
sources[store]="rtl/vws_pkg.sv rtl/vws_store.sv rtl/vws_store_free_list.sv rtl/vws_secded_encode.sv rtl/vws_secded_decode.sv rtl/vws_sram_store.sv macros/fakeram_256x128.sv tests/unit/front/tb_vws_store.sv"
sources[config]="rtl/vws_pkg.sv rtl/vws_config.sv rtl/vws_clock_gate.sv $cells tests/unit/front/tb_vws_config.sv"
sources[coalesce]="rtl/vws_pkg.sv rtl/vws_coalesce.sv tests/unit/front/tb_vws_coalesce.sv"

# name, unit, file, sed expression
faults=(
    "config_hold      ingress  rtl/vws_ingress.sv          s/ !(config_open \&\& !config_done) \&\&//"
    "bin_number       ingress  rtl/vws_ingress.sv          s/BIN_BITS'(total % NUM_BINS)/BIN_BITS'((total + 1) % NUM_BINS)/"
    "queue_room       ingress  rtl/vws_ingress.sv          s/(QUEUE_DEPTH - 1)/(QUEUE_DEPTH)/"
    "recovery         ingress  rtl/vws_ingress.sv          s/victim_tready <= !recovering \&\&/victim_tready <=/"
    "malformed_count  ingress  rtl/vws_ingress.sv          s/port_valid \&\& !port_user \&\& !port_malformed/port_valid \&\& !port_user/"
    "bank_conflict    store    rtl/vws_store.sv            s/free_available\[bank\] \&\& !bank_read\[bank\]/free_available[bank]/"
    "inject_twice     store    rtl/vws_store.sv            s/inject_armed \&\& !inject_taken/inject_armed/"
    "read_latency     store    rtl/vws_store.sv            s/read_data_valid <= stored_valid/read_data_valid <= sram_valid/"
    "pick_exclusion   store    rtl/vws_store_free_list.sv  s/group_any \& ~last_pick_group/group_any/"
    "sticky_bits      config   rtl/vws_config.sv           s/7'b0111011/7'b0111111/"
    "taken_priority   config   rtl/vws_config.sv           s/else if (write_error_inject) begin/else if (write_error_inject \&\& !inject_taken) begin/"
    "saturation       config   rtl/vws_config.sv           s/sum\[16\] ? 16'hFFFF : sum\[15:0\]/sum[15:0]/"
    "flush_register   config   rtl/vws_config.sv           s/request_flush ? 8'h00 : request_register/request_register/"
    "read_only        config   rtl/vws_config.sv           s/(request_register <= INDEX_ERROR_INJECT)/(request_register <= INDEX_CORRECTED_COUNT)/"
    "granule_end      coalesce rtl/vws_coalesce.sv         s/((arrival_address\[GRANULE_SHIFT-1:0\] | ~boundary_mask) == '1) || //"
    "dropped_end      coalesce rtl/vws_coalesce.sv         s/arrival_dropped \&\& arrival_drain_end \&\& (count != '0)/1'b0/"
    "page_credit      coalesce rtl/vws_coalesce.sv         s/outstanding_next < COUNT_BITS'(QUEUE_DEPTH)/outstanding_next <= COUNT_BITS'(QUEUE_DEPTH)/"
    "alloc_handshake  coalesce rtl/vws_coalesce.sv         s/assign alloc_valid    = fire;/assign alloc_valid    = fifo_write_valid;/"
)

# Names on the command line pick a subset
missed=0
for fault in "${faults[@]}"; do
    read -r name unit file expression <<< "$fault"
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
    for source in ${sources[$unit]}; do
        if [ "$source" = "$file" ]; then
            list="$list $directory/$(basename $file)"
        else
            list="$list $source"
        fi
    done
    if ! verilator $verilator_flags --top-module tb_vws_$unit -Mdir $directory/obj $list > $directory/build.log 2>&1; then
        echo "BROKEN $name: does not build"
        missed=$((missed + 1))
        continue
    fi
    timeout 120 $directory/obj/Vtb_vws_$unit +seed=1 > $directory/run.log 2>&1
    if grep -q '^PASS' $directory/run.log; then
        echo "MISSED $name"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 '^\(ERROR\|FAIL\)' $directory/run.log)"
    fi
done

if [ $missed -ne 0 ]; then
    echo "FAIL front faults: $missed not caught"
    exit 1
fi
echo "PASS front faults"

#!/usr/bin/env bash
# usage: shift_activity.sh TOP_DATABASE LINK_DATABASE WORK_DIR
# Writes WORK_DIR/shift.vcd: the top with all four partitions in shift, an
# alternating 0101 pattern on every scan input, so that every flop changes on
# every shift edge, recorded once every chain is full.
set -euo pipefail

top_database=$1
link_database=$2
work=$3
checks=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
record_cycles=${SHIFT_RECORD_CYCLES:-40}

fail() {
  echo "shift_activity: FAIL $*"
  exit 1
}

[[ -s $top_database ]] || fail "missing database $top_database"
[[ -s $link_database ]] || fail "missing database $link_database"
mkdir -p "$work"
rm -f "$work/shift.vcd"

# netlists as built
for level in top link; do
  database=$top_database
  [[ $level == link ]] && database=$link_database
  echo "read_db $database; write_verilog $work/$level.v" | openroad -no_init -threads 4 -exit > "$work/netlist_$level.log" 2>&1 \
    || { tail -20 "$work/netlist_$level.log"; fail "write_verilog $database"; }
done

# cell models from the kit Liberty; the clock gates come from scan_cells.v
models=$work/sg13g2_liberty_models.v
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $models" \
  > "$work/models.log" 2>&1 || { tail -20 "$work/models.log"; fail "read_liberty"; }
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Every chain must be full before recording starts, so the warm-up is the
# longest possible chain: all flops of a level in one group of four chains.
top_flops=$(grep -cE "^ *sg13g2_s?df" "$work/top.v" || true)
link_flops=$(grep -cE "^ *sg13g2_s?df" "$work/link.v" || true)
(( top_flops > 0 && link_flops > 0 )) || fail "no flops in the netlists"
warm_cycles=$(( (top_flops > link_flops ? top_flops : link_flops) / 4 + 8 ))

# testbench: every input tied, the five shift clocks staggered by 8 ns
testbench=$work/shift_activity_tb.v
{
  echo '`timescale 1ns/1ps'
  echo 'module shift_activity_tb;'
  grep -E "^ *input " "$work/top.v" | sed -E 's/^ *input/  reg/'
  grep -E "^ *output " "$work/top.v" | sed -E 's/^ *output/  wire/'
  echo '  integer cycle;'
  echo '  reg recording;'
  echo '  fhg_top dut ('
  grep -E "^ *(input|output) " "$work/top.v" | sed -E 's/^ *(input|output) +(\[[0-9]+:[0-9]+\] +)?([A-Za-z0-9_]+);/    .\3(\3),/' | sed '$ s/,$//'
  echo '  );'
  cat <<'VERILOG'
  initial begin
    scan_clk_top = 0;
    forever #20 scan_clk_top = ~scan_clk_top;
  end
  initial begin
    scan_clk_link0 = 0;
    #8 forever #20 scan_clk_link0 = ~scan_clk_link0;
  end
  initial begin
    scan_clk_link1 = 0;
    #16 forever #20 scan_clk_link1 = ~scan_clk_link1;
  end
  initial begin
    scan_clk_link2 = 0;
    #24 forever #20 scan_clk_link2 = ~scan_clk_link2;
  end
  initial begin
    scan_clk_link3 = 0;
    #32 forever #20 scan_clk_link3 = ~scan_clk_link3;
  end

  // new scan data a quarter period after the top edge
  always @(posedge scan_clk_top) begin
    #10;
    scan_in = ~scan_in;
  end

  // A full chain passes the pattern on, so each scan output alternates too.
  // The outputs are sampled after the last group's edge of the cycle.
  reg [$bits(scan_out)-1:0] scan_out_before;
  integer still;
  integer chain;
  initial still = 0;
  always @(posedge scan_clk_top) begin
    #36;
    if (recording) begin
      for (chain = 0; chain < $bits(scan_out); chain = chain + 1) begin
        if (scan_out[chain] !== ~scan_out_before[chain]) still = still + 1;
      end
    end
    scan_out_before = scan_out;
  end

  initial begin
    {axil_aclk, axil_aresetn, core_clk, core_rst_n} = 4'b0101;
    recording = 0;
VERILOG
  grep -E "^ *input " "$work/top.v" | sed -E 's/^ *input +(\[[0-9]+:[0-9]+\] +)?([A-Za-z0-9_]+);/\2/' \
    | grep -vE "^(axil_aclk|axil_aresetn|core_clk|core_rst_n|test_mode|scan_en|scan_clk_.*)$" | sed -E 's/^(.*)$/    \1 = 0;/'
  cat <<VERILOG
    test_mode = 1;
    scan_en = 1;
  end

  initial begin
    for (cycle = 0; cycle < $warm_cycles; cycle = cycle + 1) @(posedge scan_clk_top);
    if (^scan_out === 1'bx) begin
      \$display("shift_activity: scan_out unknown after %0d cycles", cycle);
      \$finish;
    end
    \$dumpfile("$work/shift.vcd");
    \$dumpvars(0, dut);
    @(posedge scan_clk_top);
    recording = 1;
    for (cycle = 0; cycle < $record_cycles; cycle = cycle + 1) @(posedge scan_clk_top);
    \$dumpflush;
    if (still != 0) begin
      \$display("shift_activity: %0d scan output samples kept their value while shifting 0101", still);
      \$finish;
    end
    \$display("shift_activity: every scan output alternated in %0d cycles", cycle);
    \$display("shift_activity: recorded %0d cycles after %0d", cycle, $warm_cycles);
    \$finish;
  end
endmodule
VERILOG
} > "$testbench"

iverilog -g2012 -s shift_activity_tb -o "$work/shift_activity.vvp" "$testbench" "$work/top.v" "$work/link.v" \
  "$models" "$checks/scan_cells.v" "${sram_models[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile"; }
vvp -n "$work/shift_activity.vvp" > "$work/simulation.log" 2>&1 || true
grep "^shift_activity:" "$work/simulation.log" || true
grep -q "^shift_activity: recorded" "$work/simulation.log" || fail "simulation did not record the shift activity"
[[ -s $work/shift.vcd ]] || fail "no VCD"

# OpenROAD's read_vcd stops on real values and parameters, which the SRAM
# models dump; they carry no switching, so they leave the file
python3 - "$work/shift.vcd" <<'PYTHON' || fail "VCD filter"
import sys

path = sys.argv[1]
dropped = set()
kept = []
with open(path) as vcd:
    for line in vcd:
        words = line.split()
        if len(words) > 3 and words[0] == "$var" and words[1] in ("real", "realtime", "parameter", "event"):
            dropped.add(words[3])
            continue
        if len(words) == 2 and words[0][0] in "bBrR" and words[1] in dropped:
            continue
        if len(words) == 1 and words[0][0] in "01xzXZ" and words[0][1:] in dropped:
            continue
        kept.append(line)
with open(path, "w") as vcd:
    vcd.writelines(kept)
print(f"shift_activity: {len(dropped)} real and parameter variables left out of the VCD")
PYTHON
echo "shift_activity: $work/shift.vcd, $record_cycles shift cycles"

#!/usr/bin/env python3
# ==========================================================================
# bad_rtl.py : each testbench checker against an RTL copy that breaks it
# ==========================================================================

# Each entry edits a copy of one RTL file in build/checkers_bad/NAME/, builds
# the testbench with its checkers and binds in Verilator, and runs the named
# test. A check passes here when the run reports that checker's name.

import concurrent.futures
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BAD = os.path.join(ROOT, "build", "checkers_bad")
CHECKERS = ["tb/mte_lane_checker.sv", "tb/mte_former_checker.sv", "tb/mte_merge_checker.sv", "tb/mte_binds.sv"]
CLOCK_GATE = """`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_4(input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
    reg enable;
    always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""

TOP_LATE_VALID = ('wire        dispatched;', 'wire        dispatched;\n    reg  [3:0]  lane_valid_late;\n    always @(posedge clk_core) lane_valid_late <= lane_valid;')
TOP_LATE_VALID2 = ('wire        dispatched;', 'wire        dispatched;\n    reg  [3:0]  lane_valid_late;\n    reg  [3:0]  lane_valid_later;\n    always @(posedge clk_core) lane_valid_later <= lane_valid;\n    always @(posedge clk_core) lane_valid_late <= lane_valid_later;')
TOP_LATE_HIT = ('wire        result_hit;', '''wire        result_hit;
    reg  [3:0]  late_valid;
    reg  [11:0] late_region;
    reg  [35:0] late_bin;
    reg  [3:0]  late_count;
    always @(posedge clk_core) begin
        late_valid  <= lane_hit_valid;
        late_region <= lane_hit_region;
        late_bin    <= lane_hit_bin;
        late_count  <= lane_hit_count;
    end''')
LANE_LATE = ("    wire result = stage_valid[3] && stage_last[3];", "    wire result = stage_valid[3] && stage_last[3];\n    reg result_late;\n    always @(posedge clk_core) result_late <= result;")
P1 = [(f"assign cnt{b}_p1_en    = request_valid[{b}];", f"assign cnt{b}_p1_en    = hit_read[{b}] | counter_read[{b}];") for b in range(3)] + \
     [(f"assign cnt{b}_p1_addr  = request_bin[{b}];", f"assign cnt{b}_p1_addr  = hit_read[{b}] ? capture_bin : rd_bin;") for b in range(3)]
NOREAD = [(f"assign cnt{b}_p1_en    = request_valid[{b}];", f"assign cnt{b}_p1_en    = request_valid[{b}] & !request_hit[{b}];") for b in range(3)]

X = {
 'segment_latency':  ('mte_top.v', [TOP_LATE_VALID] + [(f'.seg_valid  (lane_valid[{i}])', f'.seg_valid  (lane_valid_late[{i}])') for i in range(4)], 'workload'),
 'segment_arrival':  ('mte_dispatcher.v', [('assign in_ready   = !out_valid | send;', "assign in_ready   = 1'b0;")], 'workload'),
 'hit_latency':      ('mte_top.v', [TOP_LATE_HIT, ('.lane_hit_valid  (lane_hit_valid)', '.lane_hit_valid  (late_valid)'), ('.lane_hit_region (lane_hit_region)', '.lane_hit_region (late_region)'), ('.lane_hit_bin    (lane_hit_bin)', '.lane_hit_bin    (late_bin)'), ('.lane_hit_count  (lane_hit_count)', '.lane_hit_count  (late_count)')], 'geometry'),
 'writeback':        ('mte_hit_merge.v', P1, 'geometry'),
 'write_read':       ('mte_hit_merge.v', NOREAD, 'geometry'),
 'hit_order':        ('mte_hit_merge.v', [('write_bin[bank]   = data_bin[bank];', 'write_bin[bank]   = data_bin[bank] ^ 9\'d1;')], 'geometry'),
 'hit_arrival':      ('mte_hit_merge.v', [('write_enable[bank] = clear_busy | (data_valid[bank] & data_hit[bank]);', 'write_enable[bank] = clear_busy;')], 'geometry'),
 'ready_shape':      ('mte_lane.v', [('seg_ready   <= short_sequence;', "seg_ready   <= 1'b0;")], 'edges'),
 'result_latency':   ('mte_lane.v', [LANE_LATE, ('hit_valid <= result;', 'hit_valid <= result_late;')], 'geometry'),
 'result_single':    ('mte_lane.v', [LANE_LATE, ('hit_valid <= result;', 'hit_valid <= result | result_late;')], 'geometry'),
 'result_fields':    ('mte_lane.v', [('hit_bin    <= compare_bin;', "hit_bin    <= compare_bin ^ 9'd1;")], 'geometry'),
 'result_missing':   ('mte_lane.v', [('hit_valid <= result;', 'hit_valid <= result & !compare_bin[0];')], 'geometry'),
 'segment_protocol': ('mte_dispatcher.v', [('wire [3:0] lane_free = lane_ready_reg & ~lane_sent_reg;', 'wire [3:0] lane_free = ~lane_sent_reg;')], 'workload'),
 'vertex_idle':      ('mte_top.v', [('.vtx_valid  (vtx_valid),', '.vtx_valid  (vtx_valid | dispatched),')], 'geometry'),
 'store_to_free_buffer':  ('mte_segment_former.v', [('wire       ready_next  = enable & !clear_busy & !closed_next[fill_next];', 'wire       ready_next  = enable & !clear_busy;')], 'workload'),
 'no_read_while_writing': ('mte_segment_former.v', [('write_buffer  <= fill_buffer;', 'write_buffer  <= oldest;')], 'workload'),
 'release_of_closed':     ('mte_margin_ctrl.v', [("            rec_release  <= 1'b0;\n            rec_done     <= 1'b0;\n\n            case", "            rec_release  <= rec_release;\n            rec_done     <= 1'b0;\n\n            case")], 'workload'),
 'queue_room':            ('mte_segment_former.v', [("(in_flight != 3'd4)", "(in_flight != 3'd7)")], 'workload'),
 'one_result':            ('mte_dispatcher.v', [('assign lane_valid = {4{out_valid}} & chosen;', 'assign lane_valid = {4{out_valid}} & (chosen | {chosen[2:0], chosen[3]});')], 'geometry'),
 'no_hit_in_clear':       ('mte_hit_merge.v', [('end else if (clear_req) begin', 'end else if (clear_req | (|lane_hit_valid)) begin')], 'geometry'),
 'read_bank_known':       ('mte_regs.v', [('rd_bank <= count_bank;', "rd_bank <= 2'd3;")], 'counters'),
 'count_read':            ('mte_top.v', [TOP_LATE_VALID] + [(f'.seg_valid  (lane_valid[{i}])', f'.seg_valid  (lane_valid_late[{i}])') for i in range(4)], 'geometry'),
 'pass_start':            ('mte_segment_former.v', [('word_address <= word_address + 9\'d1;', 'word_address <= word_address;')], 'geometry'),
}


def build(folder, replaced):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rtl = [os.path.join(folder, os.path.basename(f)) if os.path.basename(f) == replaced else f
           for f in design["files"]]
    with open(os.path.join(folder, "clock_gate.v"), "w") as model:
        model.write(CLOCK_GATE)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", "mte_tb", "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", "-j", "4", "-O1",
               *(f"-D{name}" for name in design["bench"].get("defines", [])),
               os.path.join(folder, "clock_gate.v"), "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
    command += rtl + design["bench"]["files"] + CHECKERS
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def run(name):
    file, edits, test = X[name]
    folder = os.path.join(BAD, name)
    os.makedirs(folder, exist_ok=True)
    text = open(os.path.join(ROOT, "rtl", file)).read()
    for old, new in edits:
        if old not in text:
            return name, False, f"edit does not apply: {old[:60]}"
        text = text.replace(old, new)
    open(os.path.join(folder, file), "w").write(text)
    built = build(folder, file)
    if built.returncode:
        return name, False, "build failed: " + built.stdout[-300:] + built.stderr[-300:]
    result = subprocess.run([os.path.join(folder, "obj", "bench"), "+verilator+seed+1", "+verilator+error+limit+40",
                             f"+test={test}", "+period_ns=11.111"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    caught = [line for line in output.splitlines() if name in line and ("FAIL" in line or "ssertion" in line)]
    return name, bool(caught), (caught[0][:200] if caught else "not caught")


def main():
    names = sys.argv[1:] or list(X)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        for name, caught, message in pool.map(run, names):
            print(f"checker {name}: {'caught' if caught else 'MISSED'}, {message}", flush=True)
            missed += not caught
    print(f"checker faults: {'FAIL' if missed else 'PASS'}, {len(names) - missed} of {len(names)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

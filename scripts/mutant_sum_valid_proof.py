#!/usr/bin/env python3
"""Proves with Yosys and ABC that lane 0's sum_valid stuck at 1 changes no LLR word of the lane control."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import mutant_miter

TOP = "sum_valid_product"
CONTROL = "u_ctrl"
LANE = CONTROL + ".g_lane[0].u_lane."
BACK_END_START = "  // x sums with the rounding constant"
MULTIPLIERS = range(8)


def once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit("expected text found %d times: %r" % (count, old[:60]))
    return text.replace(old, new)


def read_ungated(source, name):
    with open(os.path.join(source, name)) as handle:
        return mutant_miter.ungate(handle.read(), name)


def back_end(lane):
    """Lane's registers from the x register to its LLR word (the lane's output), and their names.

    x_sum stays out: its enable reads only x_product_valid, so both back ends read the same sums.
    """
    start = lane.index(BACK_END_START)
    end = lane.rindex("endmodule")
    text = once(lane[start:end], "  logic [3:0][18:0] x_sum;\n", "")
    sums = re.search(r"  always_ff @\(posedge clk\) if \(advance & \(&x_product_valid\)\) begin\n.*?\n  end\n",
                     text, re.S)
    if not sums or "x_sum[0] <=" not in sums.group(0):
        sys.exit("pdcch_lane.sv: no x_sum register block in the back end")
    text = text.replace(sums.group(0), "")
    names = re.findall(r"^\s*logic\b[^;]*?\b(\w+)\s*(?:\[[^\]]*\]\s*)*;", text, re.M)
    names += re.findall(r"begin : (\w+)", text) + ["llr_word"]
    return end, text, names


# Product model

def product_sources(source, stuck, substitute):
    """The lane control with lane 0's back end twice: the original and one with sum_valid stuck.

    With substitute, the copy's next state reads the original's next-state logic wherever an
    invariant of the wrapper makes the inputs of the two equal, so the induction needs no
    equivalence of the two multiplier rows.
    """
    files = {name: read_ungated(source, name) for name in ["pdcch_pkg.sv", "pdcch_booth_mul.sv", "pdcch_reg_map.sv"]}

    lane = read_ungated(source, "pdcch_lane.sv")
    end, text, names = back_end(lane)
    copy = re.sub(r"\b(%s)\b" % "|".join(names), r"\1_m", text)
    copy = once(copy, "sum_valid_m <= &x_product_valid;",
                "sum_valid_m <= (INDEX == 0) ? 1'b%d : &x_product_valid;" % stuck)
    if substitute:
        copy = substituted(copy)
    lane = lane[:end] + "  // copy of the back end\n" + copy + lane[end:]
    lane = once(lane, "  output logic [107:0] llr_word\n);",
                "  output logic [107:0] llr_word,\n  output logic [107:0] llr_word_m\n);")
    files["pdcch_lane.sv"] = lane

    control = read_ungated(source, "pdcch_lane_ctrl.sv")
    control = once(control, "  output logic [127:0] llr_wr_data,\n",
                   "  output logic [127:0] llr_wr_data,\n  output logic [127:0] llr_wr_data_m,\n")
    control = once(control, "  logic [LANES-1:0][107:0] lane_word;\n",
                   "  logic [LANES-1:0][107:0] lane_word;\n  logic [LANES-1:0][107:0] lane_word_m;\n")
    control = once(control, "      .llr_word(lane_word[l])\n",
                   "      .llr_word(lane_word[l]),\n      .llr_word_m(lane_word_m[l])\n")
    control = once(control, "  always_ff @(posedge clk) if (write_any) begin\n", """\
  logic [107:0] write_word_m;

  always_comb begin
    write_word_m = lane_word_m[0];
    for (int l = 0; l < LANES; l++)
      if (phase[6 + l]) write_word_m = lane_word_m[l];
  end

  always_ff @(posedge clk) if (write_any) llr_wr_data_m <= {20'd0, write_word_m};

  always_ff @(posedge clk) if (write_any) begin
""")
    files["pdcch_lane_ctrl.sv"] = control

    if substitute:
        multiplier = files["pdcch_booth_mul.sv"]
        multiplier = once(multiplier, "module pdcch_booth_mul #(", "module pdcch_booth_mul_sub #(")
        multiplier = once(multiplier, "  input  logic clk,\n", """\
  input  logic take_stage1,
  input  logic [31:0] stage1_sum_in,
  input  logic [31:0] stage1_carry_in,
  input  logic take_product,
  input  logic [31:0] product_in,
  input  logic clk,
""")
        multiplier = once(multiplier, "    stage1_sum <= l4_s0;\n    stage1_carry <= l4_c0;\n",
                          "    stage1_sum <= take_stage1 ? stage1_sum_in : l4_s0;\n"
                          "    stage1_carry <= take_stage1 ? stage1_carry_in : l4_c0;\n")
        multiplier = once(multiplier, "    product <= stage1_sum + stage1_carry;\n",
                          "    product <= take_product ? product_in : stage1_sum + stage1_carry;\n")
        files["pdcch_booth_mul_sub.sv"] = multiplier
    return files


def substituted(copy):
    """Each stage of the copy takes the original's next value where the original's stage is valid."""
    original = "g_z_mul[m].u_mul."
    copy = once(copy, "    pdcch_booth_mul u_mul (\n", """\
    pdcch_booth_mul_sub u_mul (
      .take_stage1(x_valid),
      .stage1_sum_in(%(o)sl4_s0),
      .stage1_carry_in(%(o)sl4_c0),
      .take_product(%(o)sstage1_valid),
      .product_in(%(o)sstage1_sum + %(o)sstage1_carry),
""" % {"o": original})
    for register in ["z_re_m", "z_im_m"]:
        found = re.search(r"    %s <= (.*);\n" % register, copy)
        mine = found.group(1)
        theirs = mine.replace("z_product_m", "z_product")
        copy = once(copy, found.group(0), "    %s <= (&z_product_valid) ? (%s) : (%s);\n" % (register, theirs, mine))
    pair = "{shift_sat6(z_im%s, llr_shift, llr_high), shift_sat6(z_re%s, llr_shift, llr_high)}"
    copy = once(copy, "      pair_m <= %s;" % (pair % ("_m", "_m")),
                "      pair_m <= z_valid ? %s : %s;" % (pair % ("", ""), pair % ("_m", "_m")))
    copy = once(copy, "    llr_word_m <= {word_pair_m, llr_word_m[107:12]};",
                "    llr_word_m <= {(pair_valid ? word_pair : word_pair_m), llr_word_m[107:12]};")
    return copy


# Invariants

def stage_valid(delay):
    """Valid bit of the lane stage that lies delay advances behind the RE load.

    In phase p the stage holds the RE loaded in phase p - delay (modulo 9). That RE belongs to the
    set in fetch if it was loaded in phases 6 to 8 and to the set in data otherwise, and a launch
    since then has moved that set one register on.
    """
    terms = []
    for phase in range(9):
        loaded = (phase - delay) % 9
        launched = any((phase - step) % 9 == 8 for step in range(1, delay + 1))
        fetch = "set_data" if launched else "set_fetch"
        data = "set_out" if launched else "set_data"
        terms.append("(%s.phase[%d] & %s.%s.valid)" % (CONTROL, phase, CONTROL, fetch if loaded >= 6 else data))
    return "(" + " | ".join(terms) + ")"


def implies(condition, claim):
    return "(!(%s) || (%s))" % (condition, claim)


def invariants():
    checks = []

    # control of the original
    checks.append(("onehot", "(%s.phase != 9'd0) && ((%s.phase & (%s.phase - 9'd1)) == 9'd0)" % ((CONTROL,) * 3)))
    checks.append(("y_valid", "%sy_valid == %s" % (LANE, stage_valid(1))))
    for m in MULTIPLIERS:
        checks.append(("x_stage1_%d" % m, "%sg_x_mul[%d].u_mul.stage1_valid == %s" % (LANE, m, stage_valid(2))))
        checks.append(("x_out_%d" % m, "%sx_product_valid[%d] == %s" % (LANE, m, stage_valid(3))))
    checks.append(("sum_valid", "%ssum_valid == %s" % (LANE, stage_valid(4))))
    checks.append(("x_valid", "%sx_valid == %s" % (LANE, stage_valid(5))))
    for m in MULTIPLIERS:
        checks.append(("z_stage1_%d" % m, "%sg_z_mul[%d].u_mul.stage1_valid == %s" % (LANE, m, stage_valid(6))))
        checks.append(("z_out_%d" % m, "%sz_product_valid[%d] == %s" % (LANE, m, stage_valid(7))))
    checks.append(("z_valid", "%sz_valid == %s" % (LANE, stage_valid(8))))
    checks.append(("pair_valid", "%spair_valid == %s" % (LANE, stage_valid(9))))

    # the copy is valid wherever the original is, and holds the same data there
    for name in ["sum_valid", "x_valid", "z_valid", "pair_valid"]:
        checks.append(("cover_" + name, implies(LANE + name, LANE + name + "_m")))
    for m in MULTIPLIERS:
        mine = "%sg_z_mul[%d].u_mul." % (LANE, m)
        copy = "%sg_z_mul_m[%d].u_mul." % (LANE, m)
        checks.append(("cover_z_stage1_%d" % m, implies(mine + "stage1_valid", copy + "stage1_valid")))
        checks.append(("cover_z_out_%d" % m, implies(mine + "out_valid", copy + "out_valid")))
        checks.append(("same_z_stage1_%d" % m, implies(
            mine + "stage1_valid", "%sstage1_sum == %sstage1_sum && %sstage1_carry == %sstage1_carry"
            % (mine, copy, mine, copy))))
        checks.append(("same_z_out_%d" % m, implies(mine + "out_valid", "%sproduct == %sproduct" % (mine, copy))))
    checks.append(("same_x", implies(LANE + "x_valid", "%sx_value == %sx_value_m" % (LANE, LANE))))
    checks.append(("same_z", implies(LANE + "z_valid", "%sz_re == %sz_re_m && %sz_im == %sz_im_m" % ((LANE,) * 4))))
    checks.append(("same_pair", implies(LANE + "pair_valid", "%spair == %spair_m" % (LANE, LANE))))

    # The newest pairs of the two LLR words agree: up to phase 6 the 3 + phase pairs that the set
    # in the write period has shifted in (all 9 at its write), from phase 7 the next set's first
    # pairs, or all 9 while the set in the write period is still valid.
    newest = []
    for phase in range(9):
        if phase <= 6:
            count = "(%s.set_out.valid ? 4'd%d : 4'd0)" % (CONTROL, 3 + phase)
        else:
            count = "(%s.set_data.valid ? (%s.set_out.valid ? 4'd9 : 4'd%d) : 4'd0)" % (CONTROL, CONTROL, phase - 6)
        newest.append("(%s.phase[%d] ? %s : 4'd0)" % (CONTROL, phase, count))
    return checks, " | ".join(newest)


def same_start():
    registers = ["sum_valid", "x_valid", "x_value", "z_re", "z_im", "z_valid", "pair_valid", "pair", "llr_word"]
    terms = ["%s%s == %s%s_m" % (LANE, name, LANE, name) for name in registers]
    for m in MULTIPLIERS:
        for name in ["stage1_sum", "stage1_carry", "stage1_valid", "product", "out_valid"]:
            terms.append("%sg_z_mul[%d].u_mul.%s == %sg_z_mul_m[%d].u_mul.%s" % (LANE, m, name, LANE, m, name))
    terms.append("%s.llr_wr_data == %s.llr_wr_data_m" % (CONTROL, CONTROL))
    return " && ".join("(%s)" % term for term in terms)


def wrapper():
    checks, newest = invariants()
    count = len(checks)
    holds = "\n".join("  assign hold[%d] = %s; // %s" % (index, expression, name)
                      for index, (name, expression) in enumerate(checks))
    return """module %(top)s
  import pdcch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic go,
  input  cfg_t cfg,
  input  geom_t geom,
  input  logic bank,
  input  logic solved_valid,
  input  logic [4:0] solved_cce,
  input  logic wht_gnt,
  input  logic wht_rvalid,
  input  logic [63:0] wht_rdata,
  input  logic [LANES-1:0] rd_gnt,
  input  logic [LANES-1:0] rd_valid,
  input  logic [LANES-1:0][127:0] rd_data,
  output logic differ,
  output logic [%(count)d:0] broken
);
  // reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  logic [127:0] llr_wr_data;
  logic [127:0] llr_wr_data_m;

  pdcch_lane_ctrl %(control)s (.clk(clk), .rst_n(rst_n & started), .test_en(1'b0), .go(go), .cfg(cfg),
    .geom(geom), .bank(bank), .solved_valid(solved_valid), .solved_cce(solved_cce), .solved_ready(),
    .wht_req(), .wht_we(), .wht_addr(), .wht_wdata(), .wht_gnt(wht_gnt), .wht_rvalid(wht_rvalid),
    .wht_rdata(wht_rdata), .rd_req(), .rd_macro(), .rd_addr(), .rd_gnt(rd_gnt), .rd_valid(rd_valid),
    .rd_data(rd_data), .llr_wr_valid(), .llr_wr_bank(), .llr_wr_addr(), .llr_wr_data(llr_wr_data),
    .llr_wr_data_m(llr_wr_data_m), .metric_valid(), .metric(), .demod_done(), .demod_busy());

  // newest pairs of the LLR words that agree
  logic [3:0] newest;
  logic [107:0] newest_mask;
  assign newest = %(newest)s;
  always_comb begin
    newest_mask = '0;
    for (int i = 0; i < 9; i++)
      if (4'(i) < newest) newest_mask[107 - 12*i -: 12] = 12'hfff;
  end

  logic [%(count)d:0] hold;
%(holds)s
  assign hold[%(count)d] = ((%(lane)sllr_word ^ %(lane)sllr_word_m) & newest_mask) == '0; // newest_pairs

  // The first cycle checks only that both back ends start equal, since the induction step can
  // start anywhere.
  assign broken = started ? ~hold : {~(%(start)s), %(count)d'd0};
  assign differ = llr_wr_data != llr_wr_data_m;
endmodule
""" % dict(top=TOP, control=CONTROL, count=count, newest=newest, holds=holds, lane=LANE, start=same_start())


# Tool runs

def run(command, log, seconds, folder=None):
    """Runs a tool into its log; a time-out returns the status None."""
    begin = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds,
                                    cwd=folder).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            sys.exit("SUM_VALID PROOF FAIL: cannot run %s: %s" % (command[0], error))
    with open(log) as handle:
        text = re.sub(r"\x1b\[[0-9;]*m", "", handle.read())
    return status, text, time.time() - begin


def build(folder, files, differ_only):
    """Writes the model's sources and Yosys script, and builds the RTLIL and AIGER forms."""
    os.makedirs(folder, exist_ok=True)
    files[TOP + ".sv"] = wrapper()
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    order = ["pdcch_pkg.sv", "pdcch_booth_mul.sv", "pdcch_booth_mul_sub.sv", "pdcch_reg_map.sv", "pdcch_lane.sv",
             "pdcch_lane_ctrl.sv", TOP + ".sv"]
    source = " ".join(os.path.join(folder, name) for name in order if name in files)
    script = [
        "read_slang --top %s %s" % (TOP, source), "hierarchy -top %s" % TOP, "proc", "flatten", "memory",
        "opt_clean", "opt -fast", "memory_map", "opt", "dffunmap", "opt -fast",
        "write_rtlil %s/product.il" % folder,
        "techmap", "opt -fast", "dffunmap", "zinit -all", "setundef -undriven -zero", "aigmap",
        "select -assert-count 1 o:differ", "stat",
        "write_aiger -map %s/product.map %s/product.aig" % (folder, folder)]
    if differ_only:
        script += ["delete -output w:broken", "opt_clean", "select -assert-count 1 o:*",
                   "write_aiger %s/differ.aig" % folder]
    with open(os.path.join(folder, "product.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status, _, _ = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-s",
                        os.path.join(folder, "product.ys")], os.path.join(folder, "yosys_stdout.log"), 1800)
    if status != 0:
        return "Yosys exit %s, see %s/yosys.log" % (status, folder)
    return None


def cone_check(work, source):
    """Flops and outputs in the forward cone of sum_valid in the original lane control.

    The product model is exact only if that cone stays inside the duplicated back end and the
    duplicated llr_wr_data register, and reaches no other output.
    """
    folder = os.path.join(work, "cone")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in mutant_miter.SCOPE:
        files.append(os.path.join(folder, name))
        with open(files[-1], "w") as handle:
            handle.write(read_ungated(source, name))
    start = "w:g_lane[0].u_lane.sum_valid"
    script = ["read_slang --top pdcch_lane_ctrl %s" % " ".join(files), "hierarchy -top pdcch_lane_ctrl", "proc",
              "flatten", "opt_clean", "opt -fast",
              "select -write %s/flops.txt %s %%co* t:$*dff* %%i %%co1 w:* %%i" % (folder, start),
              "select -write %s/outputs.txt %s %%co* o:* %%i" % (folder, start)]
    with open(os.path.join(folder, "cone.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status, _, _ = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-s",
                        os.path.join(folder, "cone.ys")], os.path.join(folder, "yosys_stdout.log"), 600)
    if status != 0:
        return None, "Yosys exit %s" % status

    def names(kind):
        with open(os.path.join(folder, kind + ".txt")) as handle:
            return sorted({line.strip().split("/", 1)[1] for line in handle if line.strip()})

    flops, outputs = names("flops"), names("outputs")
    with open(os.path.join(source, "pdcch_lane.sv")) as handle:
        back_end_names = set(back_end(mutant_miter.ungate(handle.read(), "pdcch_lane.sv"))[2])
    prefix = "g_lane[0].u_lane."

    def copied(flop):
        if flop == "llr_wr_data":
            return True
        return flop.startswith(prefix) and re.match(r"\w*", flop[len(prefix):]).group(0) in back_end_names

    outside = [flop for flop in flops if not copied(flop)]
    if not flops or outside or outputs != ["llr_wr_data"]:
        return None, "flops outside the copied back end: %s; outputs: %s" % (", ".join(outside) or "none",
                                                                           ", ".join(outputs) or "none")
    return "%d flops, all in lane 0's back end or llr_wr_data; output reached: llr_wr_data" % len(flops), None


def abc_step(model, commands, name, seconds):
    def step(folder):
        return run(["yosys-abc", "-c", "read_aiger %s; %s" % (model, commands)], os.path.join(folder, name + ".log"),
                   seconds + 300, folder)
    return step


def verdict(engine, status, text):
    """proved, failed (a counterexample or a refuted induction) or undecided, with the deciding line."""
    lines = text.splitlines()

    def line(pattern):
        return next((row.strip() for row in lines if re.search(pattern, row)), None)

    if status is None:
        return "undecided", "time-out"
    if engine == "induction":
        proven = line(r"Induction step proven: SUCCESS!")
        if status == 0 and proven and line(r"Base case for induction length \d+ proven"):
            return "proved", proven
        if line(r"^Reached maximum number of time steps -> proof failed"):
            return "failed", line(r"^Reached maximum number of time steps -> proof failed")
        if line(r"model found for base case: FAIL"):
            return "failed", line(r"model found for base case: FAIL")
        return "undecided", "Yosys exit %s" % status
    if status != 0:
        return "undecided", "ABC exit %s" % status
    if engine == "pdr" and line(r"^Property proved"):
        return "proved", line(r"^Property proved")
    asserted = line(r"was asserted in frame")
    if asserted:
        return "failed", asserted
    return "undecided", line(r"UNDECIDED|Resource limit|No output asserted|[Tt]imeout") or "no verdict line"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="folder of the lane control's RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1500, help="limit of each proof")
    parser.add_argument("--frames", type=int, default=40, help="depth of the bounded search at stuck at 0")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args(argv)
    work = os.path.abspath(arguments.work)
    source = os.path.abspath(arguments.source)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    begin = time.time()

    # The invariants and the substituted form cover lane 0 alone, which is the only lane.
    with open(os.path.join(source, "pdcch_pkg.sv")) as handle:
        lanes = re.search(r"localparam int LANES = (\d+);", handle.read())
    if not lanes or lanes.group(1) != "1":
        print("SUM_VALID PROOF FAIL: the model needs LANES = 1, found %s" % (lanes.group(1) if lanes else "none"))
        return 1

    cone, problem = cone_check(work, source)
    if problem:
        print("SUM_VALID PROOF FAIL: forward cone of sum_valid: %s" % problem)
        return 1
    print("forward cone of sum_valid: %s" % cone, flush=True)

    # stuck at 1 is the mutant, stuck at 0 a fault that the LLR words show
    models = {(stuck, substitute): os.path.join(work, "stuck%d_%s" % (stuck, "substituted" if substitute else "plain"))
              for stuck in (1, 0) for substitute in (False, True)}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        built = {key: pool.submit(build, folder, product_sources(source, key[0], key[1]), key == (0, False))
                 for key, folder in models.items()}
        for key, future in built.items():
            if future.result():
                print("SUM_VALID PROOF FAIL: model %s: %s" % (os.path.basename(models[key]), future.result()))
                return 1
    print("product models built in %.0f s, %d invariants" % (time.time() - begin, len(invariants()[0]) + 1),
          flush=True)

    seconds = arguments.seconds
    pdr = abc_step("product.aig", "strash; orpos; print_stats; pdr -T %d" % seconds, "pdr", seconds)
    search = abc_step("differ.aig", "strash; print_stats; bmc3 -F %d -T %d" % (arguments.frames, seconds), "bmc",
                      seconds)

    def induction(folder):
        command = ("read_rtlil product.il; sat -tempinduct -maxsteps 2 -set-init-zero -prove broken 0 -prove differ 0 "
                   "-show broken,differ -dump_vcd induction.vcd")
        return run(["yosys", "-p", command], os.path.join(folder, "induction.log"), seconds + 300, folder)

    # with four jobs the two long runs, PDR on the plain form and the bounded search, start at once
    steps = [
        ((1, False), "pdr", pdr, "proved", "PDR"),
        ((1, True), "pdr", pdr, "proved", "PDR"),
        ((1, True), "induction", induction, "proved", "Yosys induction"),
        ((0, False), "bmc", search, "failed", "bounded search for differing llr_wr_data"),
        ((0, False), "pdr", pdr, "failed", "PDR"),
        ((0, True), "pdr", pdr, "failed", "PDR"),
        ((0, True), "induction", induction, "failed", "Yosys induction"),
    ]
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = [pool.submit(step, models[key]) for key, _, step, _, _ in steps]
        for (key, engine, _, expected, title), future in zip(steps, results):
            status, text, elapsed = future.result()
            found, line = verdict(engine, status, text)
            failures += found != expected
            print("%-4s stuck at %d%s, %s form, %s: %s in %.0f s (%s)" % (
                "ok" if found == expected else "FAIL", key[0], " (must fail)" if expected == "failed" else "",
                "substituted" if key[1] else "plain", title, found, elapsed, line), flush=True)

    if failures:
        print("SUM_VALID PROOF FAIL: %d of %d steps not as expected, %.0f s" % (failures, len(steps),
                                                                                time.time() - begin))
        return 1
    print("SUM_VALID PROOF PASS: lane 0's sum_valid stuck at 1 changes no LLR write data, "
          "and stuck at 0 is caught, %.0f s" % (time.time() - begin))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Survivor proofs"""

import argparse
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path


def fail(text):
    sys.exit(f"survivors: {text}")


def edit(text, old, new, where):
    """Replace one exact occurrence, and stop if there is none or more than one."""
    count = text.count(old)
    if count != 1:
        fail(f"{where}: expected one match of {old.splitlines()[0].strip()!r}, found {count}")
    return text.replace(old, new)


def ports_of(text, module):
    """Ports of a module declared one per line, in order."""
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        fail(f"module {module} not found")
    head = text[start:text.index(");", start)]
    lines = [line for line in head.splitlines()[1:] if re.match(r"\s*(input|output)\b", line)]
    ports = []
    for line in lines:
        found = re.fullmatch(r"\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?", line)
        if not found:
            fail(f"module {module}: port line not understood: {line.strip()}")
        ports.append((found.group(1), found.group(2) or "", found.group(3)))
    if not ports:
        fail(f"module {module}: no ports read")
    return ports


# ---- Clock model for the APB bridge ----

# pclk (20 ns) against cclk (6.4 ns): in steps of half a cclk period, each pclk period holds three
# or four cclk rising edges counted after its previous rising edge, which covers every order of
# the two clocks' edges at 20 ns and any period from 19.2 to 25.6 ns.
APB_CLOCKS = """
    // Clock model: cclk toggles at every step, each pclk period holds three or four cclk rising edges
    reg past_c = 1'b0, past_p = 1'b0, started = 1'b0;
    reg [2:0] crises = 3'd0;
    wire crise = cclk && !past_c;
    wire prise = pclk && !past_p;
    always @($global_clock) begin
        past_c  <= cclk;
        past_p  <= pclk;
        started <= 1'b1;
        if (prise) crises <= 3'd0;
        else if (crise && crises != 3'd7) crises <= crises + 3'd1;
    end
    always @* begin
        if (started) assume (cclk != past_c);
        if (prise) assume (crises + (crise ? 3'd1 : 3'd0) >= 3'd3 && crises + (crise ? 3'd1 : 3'd0) <= 3'd4);
    end
"""


def miter(top, ports, extra=""):
    """Original and mutant copies on shared inputs, every output compared."""
    declare = ",\n".join(f"    {d} wire {w} {n}" for d, w, n in ports)
    wires = "".join(f"    wire {w} m_{n};\n" for d, w, n in ports if d == "output")
    gold = ", ".join(f".{n}({n})" for d, w, n in ports)
    mutant = ", ".join(f".{n}({n})" if d == "input" else f".{n}(m_{n})" for d, w, n in ports)
    checks = "".join(f"        assert ({n} == m_{n});\n" for d, w, n in ports if d == "output")
    return (f"module miter (\n{declare}\n);\n{wires}    {top} original ({gold});\n    {top}_m mutant ({mutant});\n"
            f"{extra}    always @* begin\n{checks}    end\nendmodule\n")


# ---- The proofs ----

# Each proof holds the original logic and the mutant's side by side and asserts that they agree
# wherever the rest of the design reads them, so a proof of the assertions shows that the mutant
# changes no output.

class Part:
    """One run of the model checker: its files (the top's file last), top module and engine."""

    def __init__(self, name, files, top, clocks=False, induction=0, parameters=""):
        self.name, self.files, self.top = name, files, top
        self.clocks, self.induction, self.parameters = clocks, induction, parameters


def proof_port_hold(src, work, bad):
    """Mutant 4: u_apb.u_port.req_write toggles in IDLE while no transfer is taken."""
    files = {name: (src / name).read_text() for name in ("eom_sync.v", "eom_top_port.v", "eom_top_regs.v", "eom_top_apb.v")}
    if bad:
        # A mutant that the bench catches: the core's acknowledge toggles while it waits for the Q table
        regs = edit(files["eom_top_regs.v"],
                    "                        cancelled <= 1'b0;\n                        state     <= IDLE;\n                    end\n                end\n\n                default: begin",
                    "                        cancelled <= 1'b0;\n                        state     <= IDLE;\n                    end else begin\n"
                    "                        ack_toggle <= ~ack_toggle;\n                    end\n                end\n\n                default: begin",
                    "eom_top_regs.v")
        files["eom_top_regs_m.v"] = regs.replace("module eom_top_regs", "module eom_top_regs_m")
        files["eom_top_apb_m.v"] = edit(files["eom_top_apb.v"], "eom_top_regs u_regs", "eom_top_regs_m u_regs", "eom_top_apb.v") \
            .replace("module eom_top_apb", "module eom_top_apb_m")
    else:
        port = edit(files["eom_top_port.v"],
                    "                            state      <= WAIT;\n                        end\n                    end\n                end\n",
                    "                            state      <= WAIT;\n                        end\n                    end else begin\n"
                    "                        req_write <= ~req_write;\n                    end\n                end\n",
                    "eom_top_port.v")
        files["eom_top_port_m.v"] = port.replace("module eom_top_port", "module eom_top_port_m")
        files["eom_top_apb_m.v"] = edit(files["eom_top_apb.v"], "eom_top_port u_port", "eom_top_port_m u_port", "eom_top_apb.v") \
            .replace("module eom_top_apb", "module eom_top_apb_m")
    files["harness.sv"] = miter("eom_top_apb", ports_of(files["eom_top_apb.v"], "eom_top_apb"), APB_CLOCKS)
    return [Part("miter", files, "miter", clocks=True)]


def proof_pattern_history(src, work, bad):
    """Mutant 6: u_channel2.u_pattern.history without reset, beside the original history."""
    text = (src / "eom_ch_pattern.v").read_text()
    lines = [line for line in text.splitlines() if re.search(r"\bhistory(?:_next)?\b", line)]
    guards = ("if ((state == SEARCH) & !user & seed_ready) begin", "if ((state == SEARCH) & user & !scanning & key_ready) begin")
    if len(lines) != 12 or any(text.count(guard) != 1 for guard in guards):
        fail(f"eom_ch_pattern.v: history appears on {len(lines)} lines, or the seed and key are taken otherwise, "
             "than the proof covers (12 lines, seed and key under the search state)")
    update = "history_next_m[24:0] ^ 25'd1" if bad else "history_next_m[24:0]"
    twin = f"""    // Mutant history: no reset
    reg  [24:0] history_m;
    reg  [31:0] history_next_m;

    always @(*) begin
        case (first)
            2'd0:    history_next_m = {{history_m[22:0], received[0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]}};
            2'd1:    history_next_m = {{history_m[23:0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]}};
            default: history_next_m = {{history_m[24:0], received[2], received[3], received[4], received[5], received[6], received[7], received[8]}};
        endcase
    end

    always @(posedge clk) begin
        if (rst_n && valid) begin
            history_m <= {update};
        end
    end

"""
    anchor = "    // Run the PRBS generator nine steps ahead"
    text = edit(text, anchor, twin + anchor, "eom_ch_pattern.v")
    # The mutant's history may differ only where no seed, key or readiness reads it
    for line in ("2'd0:    history_next = {history[22:0], received[0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};",
                 "2'd1:    history_next = {history[23:0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};",
                 "default: history_next = {history[24:0], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};",
                 "assign seed_ready = ({1'b0, search_count} + {3'd0, count} >= {2'd0, prbs_length}) & ((history_next[30:0] & prbs_mask) != 31'd0) & ((history_next[30:0] & prbs_mask) != prbs_mask);",
                 "assign key_ready = ({1'b0, search_count} + {3'd0, count} >= 7'd32) & (history_next != 32'd0) & (history_next != 32'hFFFF_FFFF);"):
        if text.count(line) != 1:
            fail(f"eom_ch_pattern.v: the line the proof copies has changed: {line[:60]}")
    checks = """
    // The mutant must give the same seed, key and readiness wherever the search reads them
    wire seed_ready_m = ({1'b0, search_count} + {3'd0, count} >= {2'd0, prbs_length}) & ((history_next_m[30:0] & prbs_mask) != 31'd0) & ((history_next_m[30:0] & prbs_mask) != prbs_mask);
    wire key_ready_m = ({1'b0, search_count} + {3'd0, count} >= 7'd32) & (history_next_m != 32'd0) & (history_next_m != 32'hFFFF_FFFF);

    always @(*) begin
        if (rst_n && valid && (state == SEARCH) && !user) begin
            assert (seed_ready_m == seed_ready);
            if (seed_ready) assert ((history_next_m[30:0] & prbs_mask) == (history_next[30:0] & prbs_mask));
        end
        if (rst_n && valid && (state == SEARCH) && user && !scanning) begin
            assert (key_ready_m == key_ready);
            if (key_ready) assert (history_next_m == history_next);
        end
    end

"""
    at = text.rindex("endmodule")
    return [Part("history", {"eom_ch_pattern.v": text[:at] + checks + text[at:]}, "eom_ch_pattern")]


def count_words(prefix, valid, kind, index, name):
    """A counter of the sum words since the copy's first word, as the DDJ reduction decodes them."""
    return f"""
    // Sum {name} of the correlator copy since its first one
    wire {prefix}_corr  = {valid} && (({kind} == 2'd1) || ({kind} == 2'd2));
    wire {prefix}_first = {prefix}_corr && ({kind} == 2'd1) && ({index} == 8'd0);
    wire {prefix}_sum   = {prefix}_corr && {index}[0];
    reg  [9:0] {prefix}_sums;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {prefix}_sums <= 10'd0;
        end else if ({prefix}_first) begin
            {prefix}_sums <= 10'd0;
        end else if ({prefix}_sum && {prefix}_sums != 10'd1023) begin
            {prefix}_sums <= {prefix}_sums + 10'd1;
        end
    end
"""


def harness(name, module, ports, body, parameters=""):
    declare = ",\n".join(f"    {d} wire {w} {n}" for d, w, n in ports)
    connect = ",\n".join(f"        .{n}({n})" for d, w, n in ports)
    return f"module {name} (\n{declare}\n);\n    {module} {parameters}u_unit (\n{connect}\n    );\n{body}endmodule\n"


# Where the sequencer reads a correlator copy, the read tags and the count of sum reads must stand
# as these lines say, so that the count can never reach 256 before a sum read
READ_INVARIANTS = """
    localparam [2:0] R_WAIT = 3'd2, R_READ = 3'd3;
    wire [7:0] last = probe_addr - 8'd1;
    wire [9:0] half = {3'd0, last[7:1]};
    wire in_low  = (probe_state == R_READ) && probe_ref && !probe_high;
    wire in_high = (probe_state == R_READ) && probe_ref && probe_high;
    reg  [9:0] behind [0:4];
    integer k;

    // The word count runs five cycles behind the read count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 5; k = k + 1) behind[k] <= 10'd0;
        end else begin
            behind[0] <= tag_sums;
            for (k = 1; k < 5; k = k + 1) behind[k] <= behind[k - 1];
        end
    end

    always @(*) begin
        if (rst_n) begin
            if (word_sum) assert (word_sums < 10'd256);
            assert (word_sums == behind[4]);
            assert (tag_sums <= 10'd256);
            assert ($onehot0(cb_rd));
            if (in_low && probe_addr == 8'd0) assert (!tag_corr);
            if (in_low && probe_addr >= 8'd1) assert (tag_corr && probe_kind == 2'd1 && cb_rd_addr == last);
            if (in_low && probe_addr >= 8'd2) assert (tag_sums == half);
            if (in_high && probe_addr == 8'd0) assert (!tag_corr && tag_sums == 10'd128);
            if (in_high && probe_addr >= 8'd1) assert (tag_corr && probe_kind == 2'd2 && cb_rd_addr == last && tag_sums == 10'd128 + half);
            if (probe_state != R_READ && probe_high) assert ((tag_corr && probe_kind == 2'd1 && cb_rd_addr == 8'd255 && tag_sums == 10'd127 && probe_addr == 8'd0 && probe_ref) || (!tag_corr && tag_sums == 10'd128 && probe_ref));
            if (probe_state != R_READ && !probe_high && tag_corr) assert (probe_kind == 2'd2 && cb_rd_addr == 8'd255 && tag_sums == 10'd255 && probe_addr == 8'd0);
            if (probe_state == R_READ && !probe_ref) assert (!tag_corr);
        end
    end
"""


def proof_ddj_count(src, work, bad):
    """Mutant 13: bit 8 of u_ddj.used held at 0 at the adder's input.

    Two parts: the sequencer never sends a sum word when 256 have passed since the copy's first
    word, by induction over invariants of its reader, and under that rule the mutant count in the
    DDJ reduction always equals the count."""
    seq = (src / "eom_top_seq.v").read_text()
    ddj = (src / "eom_top_ddj.v").read_text()
    if ddj.count("used <= used + {8'd0, used_now};") != 1:
        fail("eom_top_ddj.v: the count the proof copies has changed")
    for line in ("localparam [2:0] R_WAIT       = 3'd2;", "localparam [2:0] R_READ       = 3'd3;",
                 "localparam [1:0] KIND_LOW   = 2'd1;", "localparam [1:0] KIND_HIGH  = 2'd2;"):
        if seq.count(line) != 1:
            fail(f"eom_top_seq.v: the proof's state codes have changed: {line}")

    # Reads: the sequencer with its reader's state on probe ports
    probed = edit(seq, "    output reg  [31:0]  end_data\n);",
                  "    output reg  [31:0]  end_data,\n    output wire [1:0]   probe_kind,\n"
                  "    output wire [2:0]   probe_state,\n    output wire         probe_ref,\n"
                  "    output wire         probe_high,\n    output wire [7:0]   probe_addr\n);\n"
                  "    assign probe_kind = tag_kind;\n    assign probe_state = reader_state;\n"
                  "    assign probe_ref = reader_ref;\n    assign probe_high = reader_high;\n"
                  "    assign probe_addr = reader_addr;", "eom_top_seq.v")
    body = (count_words("tag", "(|cb_rd)", "probe_kind", "cb_rd_addr", "reads") +
            count_words("word", "word_valid", "word_kind", "word_index", "words") + READ_INVARIANTS)
    reads = {"eom_top_seq.v": probed,
             "harness.sv": harness("harness", "eom_top_seq", ports_of(probed, "eom_top_seq"), body, "#(.RECORD_WORDS(18)) ")}

    # Count: the mutant count beside the count, for any word stream that keeps that rule
    step = "{8'd0, seen_now}" if bad else "{8'd0, used_now}"
    twin = f"""    // Mutant count: bit 8 held at 0 at the adder's input
    reg  [8:0]  used_m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used_m <= 9'd0;
        end else if (first_word) begin
            used_m <= 9'd0;
        end else if (sum_word) begin
            used_m <= {{1'b0, used_m[7:0]}} + {step};
        end
    end

    // The mutant count must equal the count
    always @(*) begin
        if (rst_n) begin
            assert (used_m == used);
        end
    end

"""
    anchor = "    // Send the two packet words, or drop the packet of a lost channel"
    ddj = edit(ddj, anchor, twin + anchor, "eom_top_ddj.v")
    rule = count_words("word", "word_valid", "word_kind", "word_index", "words") + """
    always @(*) begin
        if (rst_n && word_sum) assume (word_sums < 10'd256);
    end
"""
    count = {"eom_top_ddj.v": ddj, "harness.sv": harness("harness", "eom_top_ddj", ports_of(ddj, "eom_top_ddj"), rule)}
    return [Part("reads", reads, "harness", induction=8), Part("count", count, "harness")]


def proof_code_pipe(src, work, bad):
    """Mutant 14: stage 2 of u_seq.pipe_code loads stage 0, beside the original pipeline."""
    text = (src / "eom_top_seq.v").read_text()
    if text.count("pipe_code[stage]    <= pipe_code[stage - 1];") != 1 or text.count("word_code    <= pipe_code[LATENCY-1];") != 1:
        fail("eom_top_seq.v: the code pipeline the proof copies has changed")
    stage2 = "pipe_code_m[2]" if bad else "pipe_code_m[0]"
    twin = f"""    // Mutant code pipeline: stage 2 loads stage 0
    reg  [7:0] pipe_code_m [0:LATENCY-1];
    reg  [7:0] word_code_m;

    always @(posedge clk) begin
        pipe_code_m[0] <= tag_code;
        pipe_code_m[1] <= pipe_code_m[0];
        pipe_code_m[2] <= {stage2};
        pipe_code_m[3] <= pipe_code_m[2];
        word_code_m    <= pipe_code_m[LATENCY-1];
    end

    // The DDJ reduction takes the code only with the first word of a low bank
    always @(*) begin
        if (rst_n && word_valid && (word_kind == KIND_LOW) && (word_index == 8'd0)) begin
            assert (word_code_m == word_code);
        end
    end

"""
    anchor = "    always @(posedge clk) begin\n        pipe_kind[0]    <= tag_kind;"
    text = edit(text, anchor, twin + anchor, "eom_top_seq.v")
    return [Part("code", {"eom_top_seq.v": text}, "eom_top_seq", parameters="chparam -set RECORD_WORDS 18 eom_top_seq")]


PROOFS = {
    "port_hold": (4, proof_port_hold),
    "pattern_history": (6, proof_pattern_history),
    "ddj_count": (13, proof_ddj_count),
    "code_pipe": (14, proof_code_pipe),
}


def run_part(part, folder, timeout):
    """Run one part in its own folder: proved, differs or undecided, and a detail."""
    folder.mkdir(parents=True)
    for file, text in part.files.items():
        (folder / file).write_text(text)
    reads = "".join(f"read_verilog -formal {'-sv ' if f.endswith('.sv') else ''}{f}\n" for f in part.files)
    mode = f"mode prove\ndepth {part.induction}\n" if part.induction else "mode prove\n"
    engine = "smtbmc yices" if part.induction else "abc pdr"
    sby = (f"[options]\n{mode}" + ("multiclock on\n" if part.clocks else "") + f"\n[engines]\n{engine}\n\n[script]\n" +
           reads + (part.parameters + "\n" if part.parameters else "") +
           f"prep -top {part.top}\nmemory_map\nopt_clean\nsetundef -zero -init\n\n[files]\n" +
           "".join(f"{f}\n" for f in part.files))
    (folder / "proof.sby").write_text(sby)
    began = time.time()
    with open(folder / "run.log", "w") as log:
        job = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
        try:
            job.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(job.pid, signal.SIGKILL)
            job.wait()
            return "undecided", f"{part.name}: no verdict after {timeout} s"
    seconds = time.time() - began
    text = (folder / "run.log").read_text()
    if "DONE (PASS" in text:
        return "proved", f"{part.name}: {seconds:.0f} s"
    if "DONE (FAIL" in text:
        step = re.findall(r"failed assertion .* step (\d+)", text)
        return "differs", f"{part.name}: at step {step[-1] if step else '?'}, trace in {folder}/proof/engine_0"
    return "undecided", f"{part.name}: no verdict, see {folder}/run.log"


def run(name, src, work, bad, timeout):
    number, build = PROOFS[name]
    folder = work / (name + ("_bad" if bad else ""))
    shutil.rmtree(folder, ignore_errors=True)
    parts = build(src, folder, bad)
    print(f"survivors: mutant {number} ({name}{', bad input' if bad else ''}) started, folder {folder}", flush=True)
    results = [run_part(part, folder / part.name, timeout) for part in parts]
    verdicts = [verdict for verdict, detail in results]
    details = "; ".join(detail for verdict, detail in results)
    if "differs" in verdicts:
        return number, "differs", details
    if all(verdict == "proved" for verdict in verdicts):
        return number, "proved", details
    return number, "undecided", details


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", required=True, type=Path, help="folder of the patched RTL")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--only", nargs="*", choices=sorted(PROOFS), default=sorted(PROOFS))
    parser.add_argument("--bad", action="store_true", help="run each proof on a variant that must differ")
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    if shutil.which("sby") is None:
        fail("the model checker front end (sby) is not installed")
    results = [run(name, args.src, args.work, args.bad, args.timeout) for name in args.only]
    wanted = "differs" if args.bad else "proved"
    missed = 0
    for number, verdict, detail in sorted(results):
        ok = verdict == wanted
        missed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  mutant {number:3d}  {verdict}, {detail}")
    print(f"survivors: {len(results) - missed} of {len(results)} {'bad inputs found differing' if args.bad else 'survivors proved'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

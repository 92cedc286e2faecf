import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("proofs", nargs="*")
args = parser.parse_args()

# PROOFS
# A miter proof copies one RTL module twice, the second copy with one line changed as the
# mutant changes it, and proves that the miter's outputs never differ. An observer proof
# adds a block to one copy that states what the mutant changes and proves that it never
# shows, under the stated limits on the module's inputs. PDR proves both, and every copy
# starts from zeros, as the sign-off's own proofs do. The changed line must read exactly
# as given, so an edited line stops the proof instead of proving something else. The RTL's
# own assertions are left out, because they state limits on its inputs. A proof marked
# "fail" must find a difference, to show that the proof can fail.
proofs = {
    "answer_due": {
        "mutant": "91, u_ring.answer_due set in place of cleared when the core's answer is seen",
        "file": "rtl/ring_node.sv", "module": "ring_node", "miter": "ring_node_miter",
        "line": 103, "old": "answer_due <= 1'b0;", "new": "answer_due <= 1'b1;",
        "extra": ["rtl/sync_bits.sv"],
    },
    "early_refusal": {
        "mutant": "100, u_ring.early_refusal without its request, answer and test mode terms, test_mode low",
        "file": "rtl/ring_node.sv", "module": "ring_node", "miter": "ring_node_miter",
        "line": 85, "old": "req & ~ack_seen & answer_due & ~test_mode & ~ready_seen & request_age[1]",
        "new": "1'b1 & ~ready_seen & request_age[1]",
        "extra": ["rtl/sync_bits.sv"], "defines": ["FUNCTIONAL_MODE"],
    },
    "early_refusal_test_mode": {
        "mutant": "100 with test_mode free",
        "file": "rtl/ring_node.sv", "module": "ring_node", "miter": "ring_node_miter",
        "line": 85, "old": "req & ~ack_seen & answer_due & ~test_mode & ~ready_seen & request_age[1]",
        "new": "1'b1 & ~ready_seen & request_age[1]",
        "extra": ["rtl/sync_bits.sv"], "expect": "fail",
    },
    "issue_payload": {
        "mutant": "104, u_readout.issue_payload without its count test",
        "file": "rtl/readout.sv", "module": "readout", "observer": "issue_observer.svh",
        "extra": ["rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"],
    },
    "issue_payload_one": {
        "mutant": "u_readout.issue_payload claimed never to issue with one word left",
        "file": "rtl/readout.sv", "module": "readout", "observer": "issue_observer_one.svh",
        "extra": ["rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"], "expect": "fail",
    },
    "measure_take": {
        "mutant": "96, u_measure.take without its count test, decisions never in consecutive cycles",
        "file": "rtl/measure.sv", "module": "measure", "observer": "take_observer.svh",
        "extra": ["rtl/sum_accumulator.sv"],
    },
    "request_spacing": {
        "mutant": "96, the timing control's requests never in consecutive cycles, which the decisions follow",
        "file": "rtl/timing_control.sv", "module": "timing_control", "observer": "request_observer.svh",
        "extra": ["rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"],
    },
    "coefficient_gate": {
        "mutant": "8, u_farrow_q.coefficient_at_clear with its c3 and c2 test inverted",
        "file": "rtl/farrow_interp.sv", "module": "farrow_interp", "observer": "coefficient_observer.svh",
        "extra": ["rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"],
    },
    "coefficient_gate_any_request": {
        "mutant": "8 with a request allowed in any cycle",
        "file": "rtl/farrow_interp.sv", "module": "farrow_interp", "observer": "coefficient_observer.svh",
        "extra": ["rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"], "defines": ["ANY_REQUEST"],
        "expect": "fail",
    },
}

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(args.out).resolve()
names = args.proofs or list(proofs)
failed = []

for name in names:
    if name not in proofs:
        print(f"FAIL {name}: no such proof")
        failed.append(name)
        continue
    proof = proofs[name]
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    # COPIES
    lines = (root / proof["file"]).read_text().splitlines(keepends=True)
    declaration = re.compile(r"^module\s+" + proof["module"] + r"\b")
    sources = [str(root / "rtl/oqpsk_pkg.sv")] + [str(root / path) for path in proof.get("extra", [])]

    def write_copy(text, module, path):
        text = [line for line in text if "assert property" not in line]
        text = [declaration.sub(f"module {module}", line) for line in text]
        path.write_text("".join(text))
        sources.append(str(path))

    if "observer" in proof:
        top = proof["module"] + "_observed"
        text = list(lines)
        last = max(n for n, line in enumerate(text) if line.startswith("endmodule"))
        text.insert(last, (root / "tests/mutants" / proof["observer"]).read_text())
        write_copy(text, top, folder / "observed.sv")
    else:
        top = proof["miter"]
        index = proof["line"] - 1
        if index >= len(lines) or proof["old"] not in lines[index]:
            print(f"FAIL {name}: {proof['file']}:{proof['line']} does not hold '{proof['old']}'")
            failed.append(name)
            continue
        write_copy(lines, proof["module"] + "_gold", folder / "gold.sv")
        text = list(lines)
        text[index] = text[index].replace(proof["old"], proof["new"], 1)
        write_copy(text, proof["module"] + "_mutant", folder / "mutant.sv")
        sources.append(str(root / "tests/mutants" / (proof["miter"] + ".sv")))

    # SBY JOB
    defines = " ".join(f"-D {define}" for define in proof.get("defines", []))
    job = "\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --top {top} --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing {defines} "
        + " ".join(pathlib.Path(source).name for source in sources),
        f"prep -top {top}",
        "zinit -all",
        "",
        "[files]",
        *sources,
        "",
    ])
    (folder / "proof.sby").write_text(job)

    # RUN
    try:
        result = subprocess.run(["sby", "-f", "-d", str(folder / "job"), str(folder / "proof.sby")],
                                capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = f"timed out after {args.timeout} s"
    (folder / "sby.log").write_text(log)
    summary = [line for line in log.splitlines() if "DONE (" in line]
    verdict = summary[-1].split("DONE")[-1].strip() if summary else log.strip().splitlines()[-1]
    expect = proof.get("expect", "pass")
    if expect == "pass" and summary and "DONE (PASS" in summary[-1]:
        print(f"PASS {name}: mutant {proof['mutant']}: proved")
    elif expect == "fail" and summary and "DONE (FAIL" in summary[-1]:
        print(f"PASS {name}: mutant {proof['mutant']}: a difference is found, as it must be")
    else:
        print(f"FAIL {name}: mutant {proof['mutant']}: expected {expect}, ended {verdict} (see {folder / 'sby.log'})")
        failed.append(name)

print(f"mutant proofs: {len(names) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)

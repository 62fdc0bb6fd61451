import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# OUTPUT TIMING
# An output frame starts 1,380.78 bit periods after the last input bit of its event, and a
# flip can touch an event from its first input bit to its last output bit.
LATENCY_PS = 2_301_300
FRAME_PS = 1_000_000
BEFORE_PS = 1_100_000
AFTER_PS = 3_400_000

# Checks that the protected runs must print between them, so a phase left out of every run
# is a failure rather than a silent skip.
REQUIRED = ("every_flop", "every_quiet_flop", "every_held_flop", "every_counter_word", "every_host_word",
            "every_table_word", "flips_in_place", "flops_counted_once", "masked_upsets", "quiet_changes_counted",
            "held_masked", "held_not_counted", "counter_words_counted", "host_words_counted", "scrub_counted",
            "quiet_one_event", "moves_counted_once", "moves_one_event")
LEFT_OUT = ("every_flop", "every_quiet_flop", "every_held_flop", "every_host_word", "every_counter_word",
            "every_table_word")
ALL_PHASES = "registers,quiet,held,counters,host,scrub,tables,moves"

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
CHECK = re.compile(r"^upset check (\S+)\s+(passed|FAILED)\s*(.*)$")
FLIP = re.compile(r"^upset flip (\d+) (\d+) (.*)$")
COUNTS = re.compile(r"^upset counters deskew corrected (-?\d+) uncorrectable (-?\d+) grid corrected (-?\d+) "
                    r"uncorrectable (-?\d+)$")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, name, ok, detail=""):
        print(f"{name:44s} {'passed' if ok else 'FAILED'}  {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def netlist_bits(netlist, tally):
    if not os.path.exists(netlist):
        tally.add("netlist count", False, f"{netlist} is missing, run make synth first")
        return 0
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_tmr.py"), netlist],
                            capture_output=True, text=True)
    match = re.search(r"(\d+) protected registers, (\d+) bits", result.stdout)
    if result.returncode != 0 or not match:
        tally.add("netlist count", False, "check_tmr failed or printed no count")
        return 0
    tally.add("netlist count", True, f"{match.group(2)} protected bits in {match.group(1)} registers")
    return int(match.group(2))


def simulate(sim, out, name, arguments):
    log = os.path.join(out, f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        # Line buffering keeps a long run's log readable while it runs
        code = subprocess.run(["stdbuf", "-oL", sim] + arguments, cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode
        handle.write(f"exit {code}\nwall {time.time() - start:.0f} s\n")
    return log


def read_log(log):
    with open(log) as handle:
        return handle.read().splitlines()


# A run passes its share when the testbench's own summary is there and the campaign reached
# its end line. Every campaign check line is one test.
def score_run(log, tally, label, testbench=True, seen=None):
    lines = read_log(log)
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    ended = any(line.startswith("upset: campaign") for line in lines)
    failures = {}
    for line in lines:
        match = CHECK.match(line)
        if match:
            tally.add(f"{label} {match.group(1)}", match.group(2) == "passed", match.group(3))
            if seen is not None:
                seen.add(match.group(1))
            if match.group(2) != "passed":
                failures[match.group(1)] = match.group(3)
    tally.add(f"{label} campaign ended", ended, "" if ended else "no end line, see " + log)
    if testbench:
        ok = bool(summary) and int(summary[-1].group(2)) == 0
        detail = summary[-1].group(0) if summary else "no summary line"
        if any(line.startswith("upset: stopped after the campaign") for line in lines):
            detail = "not judged, the run stopped after the campaign"
        errors = [line for line in lines if " ERROR " in line][:3]
        tally.add(f"{label} top-level testbench", ok, detail + ("; " + " | ".join(errors) if errors else ""))
    for line in lines:
        if line.startswith("upset:") or line.startswith("wall"):
            print(f"  {line}")
    return failures


def missing_checks(seen):
    return [name for name in REQUIRED if name not in seen]


def read_stream(path):
    frames = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "frame":
                frames[(int(fields[1]), int(fields[2]))] = (fields[3], fields[4])
    return frames


# Each output frame that differs from the clean run is tied to its event by time. Every
# changed event must lie in the flight window of one flip, a flip may change one event at
# most, and a flip into a SECDED word may change none.
def compare_streams(clean, flipped, flips):
    problems = []
    changed = set()
    # Runs stop at different times, so only frames up to the end of the shorter stream count
    end = min(max((key[1] for key in clean), default=0), max((key[1] for key in flipped), default=0))
    for key in set(clean) | set(flipped):
        if key[1] <= end and clean.get(key) != flipped.get(key):
            changed.add(round((key[1] - LATENCY_PS) / FRAME_PS))
    owner = {}
    for event in sorted(changed):
        end = event * FRAME_PS
        near = [flip for flip in flips if end - AFTER_PS <= flip[1] <= end + BEFORE_PS]
        if not near:
            problems.append(f"event ending near {end} ps changed with no flip in flight")
            continue
        flip = min(near, key=lambda item: abs(item[1] - end))
        owner.setdefault(flip, []).append(event)
    for flip, events in owner.items():
        if len(events) > 1:
            problems.append(f"flip {flip[2]} changed {len(events)} events")
        if flip[0] == 3:
            problems.append(f"flip {flip[2]} in a SECDED word changed an event")
    return changed, owner, problems


def datapath_score(args, tally, reference):
    flipped_log = os.path.join(args.out, "datapath.log")
    score_run(flipped_log, tally, "datapath", testbench=False)

    flips = []
    counts = None
    collisions = []
    for line in read_log(flipped_log):
        if "collision under upsets" in line:
            collisions.append(line.strip())
        match = FLIP.match(line)
        if match:
            flips.append((int(match.group(1)), int(match.group(2)), match.group(3)))
        match = COUNTS.match(line)
        if match:
            counts = [int(value) for value in match.groups()]
    try:
        clean_frames = read_stream(os.path.join(args.out, reference))
        flipped_frames = read_stream(os.path.join(args.out, "datapath.txt"))
    except OSError as error:
        tally.add("datapath output streams", False, str(error))
        return
    tally.add("datapath output streams", len(clean_frames) > 0 and len(flipped_frames) > 0,
              f"{len(clean_frames)} reference and {len(flipped_frames)} flipped frames")
    changed, owner, problems = compare_streams(clean_frames, flipped_frames, flips)
    words = sum(1 for flip in flips if flip[0] == 3)
    print(f"  datapath flips {len(flips)} ({words} SECDED words, {len(flips) - words} flip-flops), "
          f"{len(changed)} events changed, {len(owner)} flips with a changed event")
    for flip, events in sorted(owner.items(), key=lambda item: item[0][1])[:10]:
        print(f"  flip at {flip[1]} ps into {flip[2]} changed event frame {events}")

    # A flipped index can make a block RAM port meet the other port's row. The model returns
    # the old word there, where the device's is undefined, so these are listed, not judged.
    print(f"  datapath block RAM collisions after flips: {len(collisions)}")
    for line in collisions[:5]:
        print(f"    {line}")
    tally.add("datapath only the event in flight", not problems and len(flips) > 0,
              "; ".join(problems[:5]) if problems else f"{len(flips)} flips")
    # A flipped word may be rewritten before it is read, so corrections are reported, and a
    # single flip must never be found uncorrectable.
    if counts is not None:
        tally.add("datapath no uncorrectable word", counts[1] == 0 and counts[3] == 0,
                  f"deskew corrected +{counts[0]} uncorrectable +{counts[1]}, grid and output corrected "
                  f"+{counts[2]} uncorrectable +{counts[3]} for {words} SECDED word flips")
    else:
        tally.add("datapath no uncorrectable word", False, "no counter line")


def comparator_selftest(tally):
    clean = {(0, 5 * FRAME_PS + LATENCY_PS): ("1", "AA"), (0, 6 * FRAME_PS + LATENCY_PS): ("1", "BB")}
    later = dict(clean)
    later[(0, 6 * FRAME_PS + LATENCY_PS)] = ("1", "BC")
    later[(0, 5 * FRAME_PS + LATENCY_PS)] = ("1", "AB")
    _, _, problems = compare_streams(clean, later, [(4, 5 * FRAME_PS, "register")])
    tally.add("selftest two events changed by one flip", bool(problems), "; ".join(problems))
    _, _, problems = compare_streams(clean, later, [(3, 5 * FRAME_PS, "word"), (4, 20 * FRAME_PS, "register")])
    tally.add("selftest SECDED word flip changing an event", bool(problems), "; ".join(problems[:2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--slices", type=int, default=1)
    parser.add_argument("--parallel", type=int, default=0)
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--datapath-flips", type=int, default=0)
    parser.add_argument("--scrub-words", type=int, default=4)
    parser.add_argument("--stop-after-case", action="store_true")
    parser.add_argument("--stop-after-campaign", action="store_true",
                        help="end each run after its campaign, so the case is not judged")
    parser.add_argument("--moves", type=int, default=12, help="index flips on valid quiet cells")
    parser.add_argument("--only-slices", default="", help="comma-separated slices to run, without the datapath run")
    parser.add_argument("--only-datapath", action="store_true",
                        help="the datapath run alone, against --reference from an earlier slice 0")
    parser.add_argument("--reference", default="reference.txt",
                        help="reference stream, relative to --out unless absolute")
    parser.add_argument("--groups", default=ALL_PHASES,
                        help="protected phases of each run side by side, runs separated by semicolons")
    parser.add_argument("--tail", type=int, default=150, help="events after the last flip")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))

    tally = Tally()
    start = time.time()
    bits = netlist_bits(args.netlist, tally)
    if not os.access(args.sim, os.X_OK):
        tally.add("simulator", False, f"{args.sim} is missing")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    common = [f"+case={args.case}", "+test=upset", "+clkdivf_phase=0", "+seed=5", "+upset_seed=3",
              f"+protected_bits={bits}", f"+scrub_words={args.scrub_words}",
              f"+change_case={os.path.join(ROOT, 'tests', 'cases', 'config_change')}",
              f"+distance_case={os.path.join(ROOT, 'tests', 'cases', 'config_change_distances')}", f"+tail={args.tail}",
              f"+moves={args.moves}"]
    if args.stop_after_case:
        common.append("+stop_after_case=1")
    if args.stop_after_campaign:
        common.append("+stop_after_campaign=1")

    groups = [group for group in args.groups.split(";") if group]
    if args.selftest:
        # BAD INPUTS
        # Each group leaves the first item of its lists out, and one run flips the same bit in
        # two copies of a register.
        runs = {f"drop_{k}": ["+drop=1", f"+phases={group}"] for k, group in enumerate(groups)}
        runs["double"] = ["+double=1", "+held_unvoted=1", "+phases=registers,held"]
        runs["repeat"] = ["+repeat_flip=1", "+phases=quiet,moves"]
        runs["edge"] = ["+edge_flip=1", "+phases=registers"]
        with ThreadPoolExecutor(args.parallel or len(runs)) as pool:
            logs = {name: pool.submit(simulate, args.sim, args.out, f"selftest_{name}",
                                      common + ["+campaign=protected", f"+draw={args.draw}"] + extra)
                    for name, extra in runs.items()}
            logs = {name: future.result() for name, future in logs.items()}
        inner = Tally()
        dropped = {}
        for name in runs:
            if name not in ("double", "repeat", "edge"):
                dropped.update(score_run(logs[name], inner, name))
        doubled = score_run(logs["double"], inner, "double")
        repeated = score_run(logs["repeat"], inner, "repeat")
        edged = score_run(logs["edge"], inner, "edge")
        tally.add("selftest left-out item caught", all(name in dropped for name in LEFT_OUT),
                  ", ".join(sorted(dropped)))
        tally.add("selftest double upset caught", "single_upsets" in doubled,
                  doubled.get("single_upsets", "single_upsets passed") + "; failed: " + ", ".join(sorted(doubled)))
        tally.add("selftest unvoted copy caught", "held_masked" in doubled and "held_not_counted" in doubled,
                  "; ".join(doubled.get(name, name + " passed") for name in ("held_masked", "held_not_counted")))
        twice = ("quiet_counted_at_most_once", "quiet_one_event", "moves_counted_once", "moves_one_event")
        tally.add("selftest flip repeated one event later caught", all(name in repeated for name in twice),
                  "; ".join(repeated.get(name, name + " passed") for name in twice))
        tally.add("selftest flip overwritten at its clock edge caught", "flips_in_place" in edged,
                  edged.get("flips_in_place", "flips_in_place passed") + "; failed: " + ", ".join(sorted(edged)))
        left = missing_checks(set(REQUIRED) - {"held_masked"})
        tally.add("selftest phase left out of every run", left == ["held_masked"], "missing: " + ", ".join(left))
        comparator_selftest(tally)
    else:
        # PROTECTED AND DATAPATH
        # Slice 0 keeps its output stream, which matches the model when the slice passes and is
        # the reference for the datapath run.
        wanted = [int(s) for s in args.only_slices.split(",")] if args.only_slices else list(range(args.slices))
        if args.only_datapath:
            wanted = []
        runs = []
        for s in wanted:
            for k, group in enumerate(groups):
                name = f"protected_{s}" + (f"_{k}" if len(groups) > 1 else "")
                runs.append((name, common + ["+campaign=protected", f"+slice={s}", f"+slices={args.slices}",
                                             f"+draw={args.draw}", f"+phases={group}"]
                             + (["+dump=reference.txt"] if s == 0 and k == 0 else [])))
        if not args.only_slices:
            runs.append(("datapath", common + ["+campaign=datapath", f"+draw={args.datapath_flips}",
                                               "+dump=datapath.txt", "+collision_count"]))
        with ThreadPoolExecutor(args.parallel or len(runs)) as pool:
            logs = [pool.submit(simulate, args.sim, args.out, name, arguments) for name, arguments in runs]
            logs = [future.result() for future in logs]
        seen = set()
        for (name, _), log in zip(runs, logs):
            if name != "datapath":
                score_run(log, tally, name, seen=seen)
        if not args.only_datapath:
            missing = missing_checks(seen)
            tally.add("every phase checked", not missing, "not printed by any run: " + ", ".join(missing) if missing
                      else f"{len(REQUIRED)} checks printed")
        if args.only_slices:
            tally.add("datapath run", False, "not run, only slices " + args.only_slices)
        else:
            datapath_score(args, tally, args.reference)

    print(f"wall {time.time() - start:.0f} s")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Report lines behind the documents' figures

import argparse
import json
import os
import re
import sys

READBACK = "handoff/work/readback_summary.txt"
SCAN = "reports/scan_timing.txt"
FLOORPLAN = "reports/check_floorplan.txt"


def lines(path, pattern, within=None, minimum=1):
    return ("lines", path, pattern, within, minimum)


def figure(name):
    return ("figure", name)


def item(check, name):
    return ("item", check, name)


def insertion(top, corner, pin, arc):
    return ("insertion", top, corner, pin, arc)


def items(check):
    return ("items", check)


# Flow folders and stage names of each variant
# A variant's build folder holds its flow as a grade's does, such as build/eco1/flow for ECO 1.
# The derivative K3 runs the block's flow under its own top module, with three terms: six correlator loops, six SRAMs,
# and spare cells checked after each stage from the clock tree on.
VARIANTS = {
    "base": dict(stage="5_4_eco", rounds=("5_4_eco_1", "5_4_eco_2"), top="ballarat_dpd", eco=False, terms=4, srams=7,
                 spare_stages=(), bench_k=(2, 3, 4), supply_shapes=19),
    "eco1": dict(stage="eco1_2_repair", rounds=("eco1_2_repair_1", "eco1_2_repair_2"), top="ballarat_dpd", eco=True,
                 terms=4, srams=7, spare_stages=(), bench_k=(2, 3, 4), supply_shapes=19),
    "k3": dict(stage="5_4_eco", rounds=("5_4_eco_1", "5_4_eco_2"), top="ballarat_dpd_k3", eco=False, terms=3, srams=6,
               spare_stages=("4_cts", "5_route", "5_4_eco", "6_final"), bench_k=(3,), supply_shapes=17),
}


# Report lines by subject, each printed once and in the order of its report
# A path starting with {signoff} lies in the sign-off run's folder. "within" takes the lines from the first match of
# its start pattern up to the next match of its end pattern.
def subjects(variant):
    settings = VARIANTS[variant]
    eco = settings["eco"]
    top = settings["top"]
    loops = 2 * settings["terms"]
    srams = settings["srams"]
    flow_variant = "base" if variant == "k3" else variant
    FLOW = f"flow/reports/asap7/{top}/{flow_variant}"
    LOGS = f"flow/logs/asap7/{top}/{flow_variant}"
    LOOPS = f"handoff/{top}_accumulator_loops.txt"
    stage = VARIANTS[variant]["stage"]
    first_round, second_round = VARIANTS[variant]["rounds"]
    return [
        *([("ECO changes against the start", [
            figure("cells_added"),
            figure("cells_removed"),
            figure("cells_resized"),
            figure("cells_moved"),
            figure("nets_rerouted"),
            items("frozen"),
            items("goals"),
        ])] if eco else []),
        ("Sign-off verdict and checks", [
            lines("{signoff}.log", r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR) "),
            lines("{signoff}/report.json", r'^ "(verdict|release|not_run)": '),
            ("checks",),
        ]),
        ("Setup and hold, worst of each mode and corner", [
            item("slack", "setup/func/SS"),
            item("slack", "setup/func/FF"),
            item("slack", "hold/func/SS"),
            item("slack", "hold/func/FF"),
            item("slack", "setup/shift/SS"),
            item("slack", "setup/shift/FF"),
            item("slack", "hold/shift/SS"),
            item("slack", "hold/shift/FF"),
            item("slack", "output_setup/func/SS"),
            item("slack", "output_setup/func/FF"),
            *[figure(f"{check}_slack_{mode}_{corner}_ns")
              for check in ("setup", "hold") for mode in ("func", "shift") for corner in ("SS", "FF")],
        ]),
        ("Worst register paths of clk", [
            lines("reports/worst_paths.txt", r"^(setup|hold) at (SS|FF), clk"),
            lines("reports/worst_paths.txt", r"^slack_ps"),
            lines("reports/worst_paths.txt", r"^\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\d+\s+\S+ -> ", minimum=10),
        ]),
        ("Skew at the port registers", [
            figure("port_skew_ns"),
            *[item("clocks", f"port_skew/{mode}/{corner}/{clock}")
              for mode in ("func", "shift") for corner in ("SS", "TT", "FF") for clock in ("clk", "ring_clk")],
            *[lines(f"reports/port_clocks_{corner}.txt", r"^(clk|ring_clk)\s+\d+\s+[-\d.]+", minimum=2)
              for corner in ("SS", "TT", "FF")],
            *[lines(f"reports/port_clocks_{corner}.txt", r"^(clock\s+registers|PASS|FAIL)")
              for corner in ("SS", "TT", "FF")],
        ]),
        ("Cells, area and outline", [
            figure("synth_cells"),
            figure("registers"),
            figure("placed_cells"),
            figure("cell_area_um2"),
            figure("utilisation_pct"),
            figure("die_width_um"),
            figure("die_height_um"),
            figure("core_width_um"),
            figure("core_height_um"),
            figure("wire_length_um"),
            lines("reports/outline.txt", r"^(Die |standard |taps |srams |utilization |aspect ratio |PASS|FAIL)", minimum=7),
            *([] if eco else [
                lines("flow/core_size.mk", r"^# derived core "),
                lines(FLOORPLAN, r"^port registers, (west|east|south|north): ", minimum=4),
                lines(FLOORPLAN, r"^(PASS|FAIL): port registers "),
                lines(FLOORPLAN, r"^(PASS|FAIL): utilization: "),
                lines(FLOORPLAN, r"^\d+ passed, \d+ failed$"),
            ]),
        ]),
        *([("Spare cells after each stage", [
            lines("reports/check_floorplan.txt", r"^spare cells of ", minimum=0),
            lines("reports/check_floorplan.txt", r"^(PASS|FAIL): (spare |spares |ring group|scan chains)", minimum=1),
            *[lines(f"reports/check_spares_{spare_stage}.txt", r"^(spare cells of |(PASS|FAIL): |\d+ passed, \d+ failed$)",
                    minimum=2)
              for spare_stage in settings["spare_stages"]],
        ])] if settings["spare_stages"] else []),
        ("SLVT share", [
            lines("reports/vt.txt", r"^(SLVT|LVT|RVT|total)\s+\d+", minimum=4),
            lines("reports/vt.txt", r"^(SLVT share|PASS|FAIL)", minimum=2),
            lines("reports/vt.txt", r"^Hold buffers: \d+ cells", minimum=1),
        ]),
        ("Routing, DRC and LVS", [
            item("routing", "rules"),
            item("routing", "opens"),
            item("routing", "shorts"),
            item("routing", "top_layer"),
            item("drc", "deck"),
            figure("drc_violations"),
            item("lvs", "opens"),
            item("lvs", "shorts"),
        ]),
        ("Power", [
            item("power", "total"),
            figure("power_mw"),
            figure("sequential_power_mw"),
            figure("combinational_power_mw"),
            figure("clock_power_mw"),
            figure("macro_power_mw"),
            figure("internal_power_mw"),
            figure("switching_power_mw"),
            figure("leakage_power_mw"),
            lines("{signoff}/power/instances.tsv", r"^\S+\tfakeram_256x64\t", minimum=srams),
        ]),
        ("Static IR drop", [
            item("ir", "drop/VDD"),
            item("ir", "drop/VSS"),
            lines("{signoff}/ir/VDD.voltage.csv", r"^sram_clock_buffer_3,VDD,"),
        ]),
        ("Timing exceptions", [
            figure("exceptions"),
            figure("excepted_endpoints"),
            item("exceptions", "reasons"),
            item("exceptions", "paths"),
        ]),
        ("Latency and throughput", [
            figure("bench_min_latency_cycles"),
            figure("bench_max_latency_cycles"),
            figure("bench_samples_per_cycle"),
            lines("reports/figures.txt", r"^test=\S+\s+\d+", minimum=12),
            lines("reports/figures.txt", r"^(PASS|FAIL)"),
        ]),
        ("Bench at each term count", [
            lines("checks/bench_k/figures.txt", r"^[234]\s+\d+/\d+\s", minimum=len(settings["bench_k"])),
            *[lines(f"checks/bench_k/k{k}/verdicts.txt", r"^\S+ (pass|FAIL)$", minimum=12) for k in settings["bench_k"]],
        ]),
        ("Project simulations", [
            lines("checks/scan/scan_lag0.log", r"^SCAN SHIFT (PASS|FAIL)"),
            lines("checks/scan/scan_lag400.log", r"^SCAN SHIFT (PASS|FAIL)"),
            lines("checks/four_state/rtl.log", r"^FOUR-STATE (PASS|FAIL)"),
            lines("checks/four_state/netlist.log", r"^FOUR-STATE (PASS|FAIL)"),
            lines("checks/ring_pair/rtl.log", r"^RING PAIR (PASS|FAIL)"),
            lines("checks/ring_pair/netlist.log", r"^RING PAIR (PASS|FAIL)"),
            *[lines(f"checks/port_reset/resets_{run}.log", r"^PORT RESET (PASS|FAIL)")
              for run in ("seed=1", "seed=2,ram_fill=ones", "seed=3,ram_fill=pattern")],
            lines("checks/correlator/rtl.log", r"^CORRELATOR (PASS|FAIL)"),
        ]),
        ("Accumulator loops on the sign-off's parasitics", [
            lines("reports/accumulators.txt", r"^Endpoints: "),
            lines("reports/accumulators.txt", r"^g_corr\[\d\]\.u_correlator\s+[iq]\s+\d+", minimum=loops),
            lines("reports/accumulators.txt", r"^total\s+\d+"),
            lines("reports/accumulators.txt", r"^(PASS|FAIL)"),
        ]),
        ("Accumulator loops of the hand-off", [
            lines(LOOPS, r"^Endpoints: "),
            lines(LOOPS, r"^g_corr\[\d\]\.u_correlator\s+[iq]\s+\d+", minimum=loops),
            lines(LOOPS, r"^total\s+\d+"),
            lines(LOOPS, r"^(PASS|FAIL)"),
        ]),
        ("Scan chains", [
            lines(f"{FLOW}/scan_chains.txt", r"^chain \d+ length \d+", minimum=8),
        ]),
        ("Scan timing: lockup latch", [
            lines(SCAN, r"^(setup|hold)\s+(into|from) scan_lockup_0\s", minimum=4),
        ]),
        ("Scan timing: ring clock in the shift mode", [
            lines(SCAN, r"^Ring clock in the shift mode, "),
            lines(SCAN, r"^(SS|FF): clk [-\d.]+ at \d+ scan cells, ring_clk [-\d.]+ at \d+ scan cells, offset ", minimum=2),
        ]),
        ("Scan timing: uncertainty between the clocks", [
            lines(SCAN, r"^Uncertainty between the clocks in the shift mode, "),
            lines(SCAN, r"^(SS|TT|FF)\s+(setup|hold)\s+(clk|ring_clk)\s+(clk|ring_clk)\s+[-\d.]+\s+\d+\s", minimum=12),
        ]),
        ("Scan timing: receivers between the clocks", [
            lines(SCAN, r"^Receivers of (ring_clk in clk|clk in ring_clk) ", minimum=2),
            lines(SCAN, r"^(SS|FF): \d+ receivers", minimum=4),
            lines(SCAN, r"^\s+Hold: worst ", minimum=4),
            lines(SCAN, r"^\s+Mean clock arrival: ", minimum=4),
        ]),
        ("Scan timing: scan_en", [
            lines(SCAN, r"^(SS|FF): SE pins timed from scan_en", minimum=2),
            lines(SCAN, r"^\s+(scan cells|clock gates|scan_out)\s+\d+\s+[-\d.]+", minimum=6),
            lines(SCAN, r"^(SS|FF) (scan cells|clock gates|scan_out): ", minimum=6),
        ]),
        ("Scan timing: scan ports", [
            lines(SCAN, r"^(func|shift)\s+scan_in\[\d\]\s", minimum=16),
            lines(SCAN, r"^(func|shift)\s+scan_out\[\d\]\s", minimum=16),
            lines(SCAN, r"^(PASS|FAIL)"),
        ]),
        ("Ring clock latency", [
            *([lines(f"{FLOW}/{stage}_clocks.rpt", r"^(clk|ring_clk)\s+(slow|fast)\s+(all|ports)\s+\d+\s", minimum=8)] if eco else [
                lines(f"{FLOW}/4_cts_built_ring_clock.rpt", r"^Ring clock ", minimum=2),
                lines(f"{FLOW}/4_cts_built_ring_clock.rpt", r"^Ring clock after: "),
                lines(f"{FLOW}/5_4_eco_ring_clock.rpt", r"^Ring clock ", minimum=2),
                lines(f"{FLOW}/5_4_eco_ring_clock.rpt", r"^Ring clock after: "),
            ]),
            figure("clock_arrival_clk_func_SS_ns"),
            figure("clock_arrival_ring_clk_func_SS_ns"),
            figure("clock_arrival_clk_func_FF_ns"),
            figure("clock_arrival_ring_clk_func_FF_ns"),
        ]),
        ("ECO hold margin in both modes", [
            lines(f"{LOGS}/{first_round}.log", r"^ECO round 1, before repair: worst hold "),
            lines(f"{LOGS}/{first_round}.log", r"^\[INFO RSZ-0032\] Inserted \d+ hold buffers", minimum=0),
            lines(f"{LOGS}/{second_round}.log", r"^ECO round 2, before repair: worst hold "),
            lines(f"{LOGS}/{second_round}.log", r"^\[INFO RSZ-0032\] Inserted \d+ hold buffers", minimum=0),
            lines(f"{LOGS}/{stage}.log", r"^ECO result: worst hold "),
        ]),
        ("SRAM clock leads and paths into the SRAMs", [
            lines(f"{FLOW}/{stage}_sram_clocks.rpt", r"u_ram\s+from \S+\s+through \S+\s+\d+ registers, ahead by", minimum=srams),
            lines(f"{FLOW}/{stage}_setup_slow.rpt", r"^class\s+worst_ps"),
            lines(f"{FLOW}/{stage}_setup_slow.rpt", r"^into_sram\s+[-\d.]+\s"),
        ]),
        ("SRAM positions", [
            lines(f"flow/results/final/{top}.def", r"^\s+- u_\S+\.u_ram fakeram_256x64 \+ FIXED \(", minimum=srams),
        ]),
        ("Port budgets of the shipped constraints", [
            lines(f"handoff/{top}_func.sdc",
                  r"^set_(input|output)_delay .*\[get_ports \{(x_in_data|obs_in_data|y_out_data|ring_in_data|ring_out_data|scan_in)\[[01]\]\}\]$",
                  minimum=14),
            lines(f"handoff/{top}_shift.sdc", r"^set_input_delay .*\[get_ports \{scan_en\}\]$", minimum=2),
        ]),
        ("Hand-off status", [
            lines(f"handoff/{top}_status.txt", r"^Ballarat-DPD hand-off views from sign-off run "),
            lines(f"handoff/{top}_status.txt", r"^Signed off: "),
            lines(READBACK, r"^Hand-off read-back against sign-off run "),
        ]),
        ("Hand-off read-back against the sign-off", [
            lines(READBACK, r"^mode\s+corner\s+check"),
            lines(READBACK, r"^(func|shift)\s+(SS|FF)\s+(setup|hold)\s", minimum=8),
            lines(READBACK, r"^  (setup|hold) (func|shift) at (SS|FF), ", minimum=0),
        ]),
        ("Scan input hold in the hand-off read-back", [
            lines(READBACK, r"^port\s+clock\s+mode"),
            lines(READBACK, r"^scan_in\[\d\]\s+\S+\s+(func|shift)\s+(SS|FF)\s", minimum=32),
        ]),
        ("Timing models", [
            lines(READBACK, r"^Timing models, minimum period"),
            lines("handoff/work/check_lef.log", r"^Handoff check: (clock_to_output_(early|late)_ps|minimum_period_(clk|ring_clk)_ps) ",
                  minimum=4),
            *[insertion(top, corner, pin, arc) for corner in ("SS", "FF") for pin in ("clk", "ring_clk")
              for arc in ("min_clock_tree_path", "max_clock_tree_path")],
        ]),
        ("Hand-off netlist and abstract", [
            lines("handoff/work/views.log", r"^Handoff: netlist leaves out \d+ of \d+ instances"),
            lines("handoff/work/check_netlist_func_SS.log", r"^Handoff check: \d+ instances, \d+ nets"),
            lines("handoff/work/check_lef.log", r"^Handoff check: (macro of|\d+ signal pins|supply pin|obstructions on)", minimum=5),
            lines(f"handoff/{top}.lef", r"^\s+(LAYER|RECT) ", within=(r"^  PIN VDD$", r"^  END VDD$"),
                  minimum=settings["supply_shapes"]),
            lines(f"handoff/{top}.lef", r"^\s+(LAYER|RECT) ", within=(r"^  PIN VSS$", r"^  END VSS$"),
                  minimum=settings["supply_shapes"]),
        ]),
    ]


class Missing(Exception):
    pass


def read_lines(build, path, cache):
    if path not in cache:
        full = os.path.join(build, path)
        try:
            with open(full, errors="replace") as handle:
                cache[path] = handle.read().split("\n")
        except OSError as error:
            raise Missing(f"{path}: cannot read ({error.strerror})")
    return cache[path]


def find_lines(text, path, pattern, within, minimum):
    start, end = 0, len(text)
    if within:
        first = next((n for n, line in enumerate(text) if re.search(within[0], line)), None)
        if first is None:
            raise Missing(f"{path}: no line matches {within[0]!r}")
        start = first
        end = next((n for n in range(first + 1, len(text)) if re.search(within[1], text[n])), len(text))
    found = [(n, text[n]) for n in range(start, end) if re.search(pattern, text[n])]
    if len(found) < minimum:
        raise Missing(f"{path}: {len(found)} lines match {pattern!r}, expected at least {minimum}")
    return found


def block(text, path, header, indent, start=0, end=None):
    """Line range of the JSON object that begins with header at the given indent"""
    end = len(text) if end is None else end
    opening = " " * indent + header
    first = next((n for n in range(start, end) if text[n] == opening), None)
    if first is None:
        raise Missing(f"{path}: no line {opening.strip()!r}")
    closing = re.compile(r"^ {%d}[}\]],?$" % indent)
    last = next((n for n in range(first + 1, end) if closing.match(text[n])), None)
    if last is None:
        raise Missing(f"{path}: {opening.strip()!r} is not closed")
    return first, last


def report_lines(build, signoff, cache):
    path = f"{signoff}/report.json"
    text = read_lines(build, path, cache)
    try:
        json.loads("\n".join(text))
    except ValueError as error:
        raise Missing(f"{path}: not JSON ({error})")
    return path, text


def json_figure(build, signoff, cache, name):
    path, text = report_lines(build, signoff, cache)
    first, last = block(text, path, '"figures": {', 1)
    found = [(n, text[n]) for n in range(first, last) if text[n].startswith(f'  "{name}": ')]
    if not found:
        raise Missing(f"{path}: no figure {name}")
    return path, found


def json_item(build, signoff, cache, check, name):
    path, text = report_lines(build, signoff, cache)
    checks = block(text, path, '"checks": {', 1)
    first, last = block(text, path, f'"{check}": {{', 2, *checks)
    named = next((n for n in range(first, last) if text[n].strip() == f'"name": "{name}",'), None)
    if named is None:
        raise Missing(f"{path}: check {check} has no item {name}")
    found = [(named, text[named])]
    for n in range(named + 1, min(named + 4, last)):
        if re.match(r'^\s+"(status|text)": ', text[n]):
            found.append((n, text[n]))
    if len(found) != 3:
        raise Missing(f"{path}: item {name} of check {check} lacks its status or text")
    return path, found


def json_check_items(build, signoff, cache, check):
    path, text = report_lines(build, signoff, cache)
    checks = block(text, path, '"checks": {', 1)
    first, last = block(text, path, f'"{check}": {{', 2, *checks)
    found = [(first, text[first]), (first + 1, text[first + 1])]
    if not re.match(r'^   "status": "[\w/]+",$', text[first + 1]):
        raise Missing(f"{path}: check {check} has no status line")
    listed = block(text, path, '"items": [', 3, first, last)
    found += [(n, text[n]) for n in range(*listed) if re.match(r'^     "(name|status|text)": ', text[n])]
    if len(found) < 5 or len(found) % 3 != 2:
        raise Missing(f"{path}: the items of check {check} lack their names, statuses or texts")
    return path, found


def json_checks(build, signoff, cache):
    path, text = report_lines(build, signoff, cache)
    checks = block(text, path, '"checks": {', 1)
    headers = [n for n in range(*checks) if re.match(r'^  "\w+": \{$', text[n])]
    if not headers:
        raise Missing(f"{path}: no checks")
    found = []
    for n in headers:
        if not re.match(r'^   "status": "[\w/]+",$', text[n + 1]):
            raise Missing(f"{path}: check {text[n].strip()} has no status line")
        found += [(n, text[n]), (n + 1, text[n + 1])]
    return path, found


def lib_insertion(build, cache, top, corner, pin, arc):
    path = f"handoff/{top}_{corner}.lib"
    text = read_lines(build, path, cache)
    first = next((n for n, line in enumerate(text) if line.strip() == f'pin("{pin}") {{'), None)
    if first is None:
        raise Missing(f"{path}: no pin {pin}")
    last = next((n for n in range(first + 1, len(text)) if re.match(r'^\s+pin\(', text[n])), len(text))
    kind = next((n for n in range(first, last) if text[n].strip() == f"timing_type : {arc};"), None)
    if kind is None:
        raise Missing(f"{path}: pin {pin} has no {arc} arc")
    rise = next((n for n in range(kind, last) if text[n].strip().startswith("cell_rise(")), None)
    values = next((n for n in range(rise or last, last) if text[n].strip().startswith("values(")), None)
    if rise is None or values is None:
        raise Missing(f"{path}: the {arc} arc of pin {pin} has no cell_rise values")
    template = re.match(r"cell_rise\((\w+)\)", text[rise].strip()).group(1)
    table = next((n for n, line in enumerate(text) if line.strip() == f"lu_table_template({template}) {{"), None)
    index = None if table is None else next(
        (n for n in range(table, min(table + 4, len(text))) if text[n].strip().startswith("index_1(")), None)
    if index is None:
        raise Missing(f"{path}: no index_1 of template {template}")
    return path, [(index, text[index]), (first, text[first]), (kind, text[kind]), (rise, text[rise]),
                  (values, text[values])]


def collect(build, signoff, expectation, cache):
    kind = expectation[0]
    if kind == "lines":
        _, path, pattern, within, minimum = expectation
        path = path.format(signoff=signoff)
        return path, find_lines(read_lines(build, path, cache), path, pattern, within, minimum)
    if kind == "figure":
        return json_figure(build, signoff, cache, expectation[1])
    if kind == "item":
        return json_item(build, signoff, cache, expectation[1], expectation[2])
    if kind == "checks":
        return json_checks(build, signoff, cache)
    if kind == "items":
        return json_check_items(build, signoff, cache, expectation[1])
    if kind == "insertion":
        return lib_insertion(build, cache, *expectation[1:])
    raise ValueError(kind)


def layout_hash(build, signoff, cache, variant):
    path, text = report_lines(build, signoff, cache)
    inputs = json.loads("\n".join(text)).get("inputs", {})

    # Take the variant's own DEF, since an ECO's run reads its start's final DEF too
    top = VARIANTS[variant]["top"]
    ending = f"{variant}/flow/results/final/{top}.def" if VARIANTS[variant]["eco"] else f"flow/results/final/{top}.def"
    for name, digest in inputs.items():
        if name.endswith(ending):
            return f"{name} sha256 {digest[:16]}"
    raise Missing(f"{path}: no final DEF among the inputs")


def main():
    parser = argparse.ArgumentParser(description="Print the report lines behind the documents' figures for one build")
    parser.add_argument("build", help="build folder of one grade or ECO, such as build, build/grade1250 or build/eco1")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="base",
                        help="flow variant of the build folder, eco1 for ECO 1 or k3 for the derivative K3 (default: base)")
    parser.add_argument("--signoff", help="sign-off run folder (default: BUILD/signoff/full)")
    parser.add_argument("--out", help="file to write, only when every line is found")
    parser.add_argument("--without-handoff", action="store_true",
                        help="leave out the subjects of the hand-off views, for a build that has none")
    args = parser.parse_args()

    # Resolve links, since a build folder is often one and a relative path out of it would start from its target
    build = os.path.realpath(args.build)
    signoff = os.path.relpath(os.path.realpath(args.signoff or os.path.join(build, "signoff/full")), build)
    cache = {}
    missing = []
    output = []

    # Name the build and its layout
    try:
        layout = layout_hash(build, signoff, cache, args.variant)
    except Missing as error:
        missing.append(str(error))
        layout = "layout unknown"
    variant = "" if args.variant == "base" else f" ({args.variant})"
    output.append(f"# Generated by scripts/record_lines.py from build folder {args.build}{variant}, sign-off run {signoff}, "
                  f"{layout}. Do not edit.")

    # Take each subject's lines
    for heading, expectations in subjects(args.variant):
        output += ["", f"== {heading}"]
        if args.without_handoff and any(
                expectation[0] == "insertion" or (expectation[0] == "lines" and expectation[1].startswith("handoff/"))
                for expectation in expectations):
            output.append("left out: this build has no hand-off views (--without-handoff)")
            print(f"{heading}: left out, no hand-off views", file=sys.stderr)
            continue
        taken = {}
        for expectation in expectations:
            try:
                path, found = collect(build, signoff, expectation, cache)
            except Missing as error:
                if str(error) not in missing:
                    missing.append(str(error))
                continue
            taken.setdefault(path, set()).update(found)
        for path, found in taken.items():
            output += [f"{path}:{number + 1}: {line.strip()}" for number, line in sorted(found)]
        print(f"{heading}: {sum(len(found) for found in taken.values())} lines", file=sys.stderr)

    # Write the record only when nothing is missing
    if missing:
        for reason in missing:
            print(f"MISSING: {reason}", file=sys.stderr)
        if args.out and os.path.exists(args.out):
            os.remove(args.out)
        print(f"RECORD LINES FAIL: {len(missing)} missing in {args.build}", file=sys.stderr)
        return 1
    text = "\n".join(output) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"RECORD LINES PASS: {len(output)} lines from {len(cache)} reports of {args.build}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Writes the board timing sheet or the integration notes from a sign-off run and the project's own sessions on it."""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ANTENNA_PORTS = [f"smp_ant{antenna}_{part}[{bit}]" for antenna in range(1, 5) for part in "iq" for bit in (1, 0)]
RELEASE_1_2_RUN = "release-1.2-signoff-c2c017e"
RELEASE_1_2_POWER = {"total": "35.45", "clock network": "21.52", "registers": "13.13", "logic": "0.69",
                     "banks": "0.040", "pads (core side)": "0.077", "leakage": "0.030"}


def fail(message):
    sys.exit(f"board_notes: {message}")


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def check_constraints(report):
    # The sessions read the repository's SDCs, so they must be the ones the run signed off.
    for mode in ("func", "shift"):
        name = f"flow/durazno_chip_{mode}.sdc"
        signed = report["inputs"].get(name)
        if signed is None:
            fail(f"the run lists no {name}")
        if hashlib.sha256((ROOT / name).read_bytes()).hexdigest() != signed:
            fail(f"{name} differs from the one the run signed off")


def read_sessions(timing_dir):
    sessions = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = timing_dir / f"{mode}_{corner}.tsv"
            if not path.is_file():
                fail(f"{path} is missing")
            lines = path.read_text().splitlines()
            if len(lines) < 5:
                fail(f"{path} is incomplete")
            source = dict(zip(lines[0].split("\t"), lines[1].split("\t")))
            rows = {}
            for line in lines[4:]:
                fields = line.split("\t")
                if len(fields) != 7:
                    continue
                port, direction, clock, edge, check, value, endpoint = fields
                rows[(port, check, clock, edge)] = (float(value), endpoint)
            sessions[(mode, corner)] = {"source": source, "rows": rows}
    return sessions


def figure(sessions, mode, corner, port, check, clock, edge):
    key = (port, check, clock, edge)
    rows = sessions[(mode, corner)]["rows"]
    if key not in rows:
        fail(f"no {check} for {port} ({clock} {edge}) in {mode} {corner}")
    return rows[key][0]


def worst(sessions, mode, corner, ports, check, clock, edge, pick=max):
    values = [(figure(sessions, mode, corner, port, check, clock, edge), port) for port in ports]
    return pick(values)


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{value:.2f}"


def sdc_value(mode, pattern):
    text = (ROOT / f"flow/durazno_chip_{mode}.sdc").read_text()
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"no match for {pattern} in the {mode} SDC")
    return float(match.group(1))


def reflow(text):
    # Paragraphs and list items are joined and wrapped, tables and headings pass unchanged.
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        if any(line.startswith(("=", "-" * 3)) for line in lines) or (len(lines) > 1 and set(lines[1]) <= set("=-")):
            blocks.append(block)
            continue
        items = []
        for line in lines:
            if re.match(r"^(- |\d+\. )", line) or not items:
                items.append(line)
            else:
                items[-1] += " " + line.strip()
        wrapped = []
        for entry in items:
            marker = re.match(r"^(- |\d+\. )", entry)
            indent = " " * len(marker.group(1)) if marker else ""
            wrapped.append(textwrap.fill(entry, 110, subsequent_indent=indent, break_on_hyphens=False,
                                         break_long_words=False))
        blocks.append("\n".join(wrapped))
    return "\n\n".join(blocks)


def heading(title, mark):
    return f"{title}\n{mark * len(title)}\n"


def checkout_path(path):
    """A path inside a checkout's build folder, from that folder on"""
    text = str(path)
    if "/build/" not in text:
        fail(f"{text} is not inside a checkout's build folder")
    return text[text.rindex("/build/") + 1:]


def source_lines(run, commit, name, sessions=None):
    lines = [f"Figures come from the sign-off run {name} (``{checkout_path(run)}`` in a checkout of commit {commit},",
             f"signoff {read_report(run)['version']})"]
    if sessions:
        # The sessions report the database by its real path, which the build folder's link may hide.
        inside = os.path.relpath(os.path.realpath(sessions[("func", "slow")]["source"]["database"]),
                                 os.path.realpath(run))
        database = f"{checkout_path(run)}/{inside}"
        lines.append(f"and from our own timing sessions on its database (``{database}``) with its")
        lines.append("extracted parasitics and the signed-off SDCs, one mode and corner a session, 10 pF on every output.")
    else:
        lines.append("and from a read of its database.")
    return "\n".join(lines)


# BOARD TIMING SHEET
def board_timing(run, timing_dir, commit, name):
    report = read_report(run)
    check_constraints(report)
    sessions = read_sessions(timing_dir)
    out = []
    add = out.append

    clock_period = sdc_value("func", r"create_clock -name clk -period ([0-9.]+)")
    clock_uncertainty = sdc_value("func", r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]")
    sample_period = sdc_value("func", r"create_clock -name smp_clk -period ([0-9.]+)")
    sample_uncertainty = sdc_value("func", r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks smp_clk\]")
    spi_period = sdc_value("func", r"create_clock -name spi_sck -period ([0-9.]+)")
    spi_uncertainty = sdc_value("func", r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks spi_sck\]")
    shift_period = sdc_value("shift", r"create_clock -name clk -period ([0-9.]+)")
    shift_uncertainty = sdc_value("shift", r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]")
    antenna_min = sdc_value("func", r"set_input_delay \{\*\}\$sample_clock -min ([0-9.]+)")
    antenna_max = sdc_value("func", r"set_input_delay \{\*\}\$sample_clock -max ([0-9.]+)")
    spi_in_max = sdc_value("func", r"set_input_delay \{\*\}\$spi_clock -clock_fall -max ([0-9.]+)")
    spi_out_max = sdc_value("func", r"set_output_delay \{\*\}\$spi_clock -max ([0-9.]+)")
    strobe_max = sdc_value("func", r"set_output_delay \{\*\}\$sample_clock -max ([0-9.]+)")
    tester_min = sdc_value("shift", r"set_input_delay \{\*\}\$core_clock -min ([0-9.]+) \[get_ports scan_in\*\]")
    tester_max = sdc_value("shift", r"set_input_delay \{\*\}\$core_clock -max ([0-9.]+) \[get_ports scan_in\*\]")
    strobe_before = sdc_value("shift", r"set_output_delay \{\*\}\$core_clock -max ([0-9.]+) \[get_ports scan_out\*\]")

    add(heading("Durazno-BB board timing", "="))
    add("Durazno-BB is a padded chip with 36 signal pads. Every figure below is taken at the pins, against the edge")
    add("of the pad's own clock at its clock pin, with 10 pF on every output, at the slow corner (1.08 V, IO 3.0 V,")
    add("125 C) and the fast corner (1.32 V, IO 3.6 V, -40 C). Setup figures include the constraints' setup")
    add("uncertainty and the 5% OCV derates, as sign-off holds them. The pads are listed in \"Durazno-BB pads\".")
    add("")
    add(source_lines(run, commit, name, sessions))
    add("")
    add("This sheet is generated by flow/board_notes.py (make board-timing) and is not edited by hand.")
    add("")

    add(heading("Supplies and IO levels", "-"))
    add(table(["Supply", "Pads", "Nominal", "Slow corner", "Fast corner", "Use"], [
        ["VDD", "8", "1.2 V", "1.08 V", "1.32 V", "core, banks, pad logic side"],
        ["VSS", "8", "0 V", "", "", "core ground"],
        ["IOVDD", "6", "3.3 V", "3.0 V", "3.6 V", "pad drivers and receivers"],
        ["IOVSS", "6", "0 V", "", "", "IO ground"],
    ]))
    add("")
    add("Every signal pad swings from IOVSS to IOVDD, so the board sees 3.3 V CMOS levels. The IO Liberty gives only")
    add("these rails (pad input and output voltage 0 to 3.3 V at the typical corner), no switching thresholds. Inputs")
    add("are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The output delays below are into 10 pF, and a")
    add("heavier board load makes them longer.")
    add("")

    # CLOCKS
    add(heading("Clocks", "-"))
    clock_frequency = 1e3 / clock_period
    add(table(["Clock", "Frequency", "Period (ns)", "Setup uncertainty (ns)", "Share of period"], [
        ["``clk``", f"{clock_frequency:.1f} MHz", f"{clock_period:.6f}", f"{clock_uncertainty:.3f}",
         f"{100 * clock_uncertainty / clock_period:.1f}%"],
        ["``smp_clk``", f"{1e3 / sample_period:.3f} MHz", f"{sample_period:.4f}", f"{sample_uncertainty:.3f}",
         f"{100 * sample_uncertainty / sample_period:.1f}%"],
        ["``spi_sck``", f"at most {1e3 / spi_period:.1f} MHz", f"{spi_period:.1f}", f"{spi_uncertainty:.3f}",
         f"{100 * spi_uncertainty / spi_period:.1f}%"],
        ["``clk``, shift", f"{1e3 / shift_period:.0f} MHz", f"{shift_period:.1f}", f"{shift_uncertainty:.3f}",
         f"{100 * shift_uncertainty / shift_period:.1f}%"],
    ]))
    add("")
    shortest = clock_period - clock_uncertainty
    clock_slack = report["figures"]["setup_slack_func_slow_1p08V_125C_ns"]
    add(f"The setup uncertainty of ``clk`` is 3% of the period, {clock_uncertainty * 1e3:.0f} ps. It is the whole")
    add("allowance for the source, so the board must deliver a clock whose period, including jitter, is never")
    add(f"shorter than {shortest:.3f} ns (a peak period jitter of at most {clock_uncertainty * 1e3:.0f} ps). The")
    add(f"design meets setup at the slow corner with a further {clock_slack * 1e3:.0f} ps, which we keep as margin")
    add("and do not give to the board. Hold is not affected, because every hold check is taken on one edge.")
    add("")
    half_cycle = [value for (port, check, clock, edge), (value, endpoint) in sessions[("func", "slow")]["rows"].items()
                  if port == "clk" and check.startswith("half_cycle")]
    if half_cycle:
        add(f"Paths between the two edges of ``clk`` have at least {ns(min(half_cycle))} ns of setup slack at the slow")
        add("corner, and the duty cycle may move each phase by no more than that.")
    else:
        add("In functional mode the timing sessions find no path between the rising and the falling edge of ``clk``,")
        add("so the duty cycle matters only for the pulse-width limits of the clocked cells.")
    pulse_reports = sorted(run.glob("timing/func/*/min_pulse_width.rpt"))
    if not pulse_reports:
        fail("the run has no pulse width reports")
    if all(report_file.stat().st_size == 0 for report_file in pulse_reports):
        add("The sign-off run reports no pulse width violation at any corner.")
    else:
        add("The sign-off run reports pulse width violations (timing/func/<corner>/min_pulse_width.rpt).")
    add(f"We ask for 40% to 60%, which leaves at least {0.4 * clock_period:.1f} ns in each phase. ``smp_clk`` and")
    add("``spi_sck`` carry the same 3% of their periods as setup uncertainty.")
    shift_half = [value for (port, check, clock, edge), (value, endpoint) in sessions[("shift", "slow")]["rows"].items()
                  if port == "clk" and check.startswith("half_cycle")]
    if shift_half:
        add(f"In shift mode the ``spi_miso`` flop changes on the falling edge of ``clk``, and the paths between the two")
        add(f"edges keep at least {ns(min(shift_half))} ns of slack at the slow corner.")
    add("")

    # SAMPLE PORT
    add(heading("Sample port", "-"))
    add(f"The front ends launch the antenna samples on the rising edge of ``smp_clk``. The specification allows")
    add(f"them to change from {antenna_min:.0f} to {antenna_max:.0f} ns after that edge, so they are stable from")
    add(f"{antenna_max:.0f} ns until {sample_period + antenna_min:.2f} ns, which is {antenna_min:.0f} ns after the next")
    add("edge. The chip needs each pin stable from its setup time before the capturing edge to its hold time after")
    add("it. The table gives the worst of the 16 antenna pins.")
    add("")
    rows = []
    for corner in CORNERS:
        setup, setup_port = worst(sessions, "func", corner, ANTENNA_PORTS, "setup", "smp_clk", "rise")
        hold, hold_port = worst(sessions, "func", corner, ANTENNA_PORTS, "hold", "smp_clk", "rise")
        rows.append([corner, ns(setup), f"``{setup_port}``", ns(hold), f"``{hold_port}``",
                     ns(sample_period - antenna_max - setup), ns(antenna_min - hold)])
    add(table(["Corner", "Setup (ns)", "Pin", "Hold (ns)", "Pin", "Setup margin", "Hold margin"], rows))
    add("")
    add("A negative hold time means the pin may already change before the edge. The margins are against the")
    add(f"specification's window: the setup margin is {sample_period:.2f} - {antenna_max:.0f} ns less the setup time,")
    add(f"and the hold margin is {antenna_min:.0f} ns less the hold time.")
    add("")
    add(f"``epoch_stb`` is launched by the rising edge of ``smp_clk`` and is high for one sample period on sample 0")
    add(f"of every epoch. The budget is {strobe_max:.0f} ns after the edge.")
    add("")
    rows = []
    for corner in CORNERS:
        latest = figure(sessions, "func", corner, "epoch_stb", "latest", "smp_clk", "rise")
        earliest = figure(sessions, "func", corner, "epoch_stb", "earliest", "smp_clk", "rise")
        rows.append([corner, ns(earliest), ns(latest), ns(strobe_max - latest)])
    add(table(["Corner", "Changes after (ns)", "Valid after (ns)", "Margin to budget (ns)"], rows))
    add("")

    # HOST PORT
    add(heading("Host port", "-"))
    half = spi_period / 2
    add(f"The host port is an SPI slave in mode 0 at up to {1e3 / spi_period:.1f} MHz. The host launches")
    add("``spi_mosi`` and ``spi_cs_n`` on the falling edge of ``spi_sck`` and the chip samples them on the rising")
    add(f"edge. The specification lets them change up to {spi_in_max:.0f} ns after the falling edge, which leaves")
    add(f"{half - spi_in_max:.0f} ns before the rising edge at a 50% duty cycle. ``spi_miso`` is launched by the")
    add("falling edge and sampled by the host on the next rising edge. ``spi_cs_n`` also clears the shift register")
    add("and bit counter asynchronously, and its release is timed as recovery to the first rising edge.")
    add("")
    rows = []
    for corner in CORNERS:
        for port in ("spi_mosi", "spi_cs_n"):
            setup = figure(sessions, "func", corner, port, "setup", "spi_sck", "rise")
            hold = figure(sessions, "func", corner, port, "hold", "spi_sck", "rise")
            rows.append([corner, f"``{port}``", ns(setup), ns(hold), ns(half - spi_in_max - setup)])
    add(table(["Corner", "Pin", "Setup to rising (ns)", "Hold after rising (ns)", "Setup margin (ns)"], rows))
    add("")
    release = [ns(figure(sessions, "func", corner, "spi_cs_n", "setup", "spi_sck", "fall")) for corner in CORNERS]
    add("``spi_cs_n`` also clears the ``spi_miso`` register, which changes on the falling edge. Its release must")
    add(f"come {release[0]} ns (slow) and {release[1]} ns (fast) before the first falling edge, which mode 0 places")
    add("a whole period after the chip select falls.")
    add("")
    rows = []
    for corner in CORNERS:
        latest = figure(sessions, "func", corner, "spi_miso", "latest", "spi_sck", "fall")
        earliest = figure(sessions, "func", corner, "spi_miso", "earliest", "spi_sck", "fall")
        rows.append([corner, ns(earliest), ns(latest), ns(half - latest), ns(half + earliest)])
    add(table(["Corner", "Changes after falling (ns)", "Valid after falling (ns)", "Host setup (ns)",
               "Host hold (ns)"], rows))
    add("")
    add("Host setup is the time from valid data to the next rising edge and host hold the time from that edge")
    add(f"to the next change, both at a 50% duty cycle and {1e3 / spi_period:.1f} MHz. The specification's output")
    add(f"budget asks the data valid {spi_out_max:.0f} ns before the rising edge, so at most")
    add(f"{half - spi_out_max:.0f} ns after the falling edge less the {spi_uncertainty:.1f} ns uncertainty.")
    add("")
    rows = []
    for corner in CORNERS:
        latest = figure(sessions, "func", corner, "irq", "latest", "clk", "rise")
        earliest = figure(sessions, "func", corner, "irq", "earliest", "clk", "rise")
        rows.append([corner, ns(earliest), ns(latest), ns(clock_period - latest)])
    add("``irq`` is a level from a ``clk`` register. The host reads it without our clock, so we only ask that the")
    add("pin settles within the core cycle that changed it.")
    add("")
    add(table(["Corner", "Changes after clk (ns)", "Valid after clk (ns)", "Left of the cycle (ns)"], rows))
    add("")

    # ASYNCHRONOUS INPUTS
    add(heading("Reset and PPS", "-"))
    reset_path = figure(sessions, "func", "slow", "rst_n", "path_max", "none", "none")
    pps_path = figure(sessions, "func", "slow", "pps", "path_max", "none", "none")
    add("``rst_n`` is asserted asynchronously. It reaches the reset synchronizers, which assert every register")
    add(f"of their domain at once, {reset_path:.2f} ns after the pin falls at the slow corner (the worst path from")
    add(f"the pin). We ask for a low pulse of at least one ``clk`` period ({clock_period:.2f} ns).")
    add("The release may come at any time. The ``clk`` domains leave reset on the second rising ``clk`` edge after")
    add("it and the sample domain on the second rising ``smp_clk`` edge, so both clocks must run for the chip to")
    add("start. The first SPI frame may begin in the first cycle after the release.")
    add("")
    add("``pps`` enters a two-flop synchronizer on ``clk``, and the edge that ``PPS_FALLING`` selects (rising after")
    add("reset) captures ``PPS_TIME``. A level is")
    add(f"seen when it lasts one ``clk`` period plus the first flop's sampling window. The pin reaches that flop")
    add(f"within {pps_path:.2f} ns at the slow corner, and the window is well under 1 ns. We ask for ``pps`` high for")
    add(f"at least {2 * clock_period:.1f} ns and low for at least {2 * clock_period:.1f} ns (two ``clk`` periods).")
    add("")

    # SCAN TESTER
    add(heading("Scan tester in shift mode", "-"))
    add(f"In shift mode (``test_mode`` and ``scan_en`` high) every register is on ``clk`` at {1e3 / shift_period:.0f} MHz.")
    add(f"The tester changes ``scan_in[3:0]`` only between {tester_min:.0f} and {tester_max:.0f} ns after the rising edge")
    add("of ``clk`` and holds every other input steady, ``rst_n`` high. It strobes every output")
    add(f"{strobe_before:.0f} ns before the next edge that can change it. ``scan_out[3:0]`` change on the rising edge,")
    add("so they are strobed at")
    add(f"{shift_period - strobe_before:.0f} ns. ``spi_miso`` changes on the falling edge in every mode, so it is")
    add(f"strobed {strobe_before:.0f} ns before the next falling edge. ``test_mode`` and ``scan_en`` are static.")
    add("")
    # Chain 2 opens with the falling-edge spi_miso flop, so its input is captured half a cycle after launch.
    scan_in = [f"scan_in[{chain}]" for chain in (0, 1, 3)]
    scan_out = [f"scan_out[{chain}]" for chain in range(4)]
    rows = []
    for corner in CORNERS:
        setup, setup_port = worst(sessions, "shift", corner, scan_in, "setup", "clk", "rise")
        hold, hold_port = worst(sessions, "shift", corner, scan_in, "hold", "clk", "rise")
        latest, latest_port = worst(sessions, "shift", corner, scan_out, "latest", "clk", "rise")
        miso = figure(sessions, "shift", corner, "spi_miso", "latest", "clk", "fall")
        rows.append([corner, ns(setup), ns(hold), ns(tester_min - hold), ns(shift_period - tester_max - setup),
                     ns(latest), ns(shift_period - strobe_before - latest), ns(miso)])
    add(table(["Corner", "Setup (ns)", "Hold (ns)", "Hold margin", "Setup margin", "Out valid (ns)",
               "Out margin", "spi_miso valid (ns)"], rows))
    add("")
    head = [figure(sessions, "shift", corner, "scan_in[2]", "setup", "clk", "fall") for corner in CORNERS]
    add("``scan_in[2]`` feeds the ``spi_miso`` flop at the head of chain 2, which captures on the falling edge. It")
    add(f"needs {ns(head[0])} ns (slow) and {ns(head[1])} ns (fast) of setup before that edge, against")
    add(f"{shift_period / 2 - tester_max:.0f} ns left by the tester. The other inputs are in the table.")
    add("")
    add("Setup and hold are those of the worst scan input against the rising edge. The hold margin is the")
    add(f"{tester_min:.0f} ns of the tester less the hold time, the setup margin the time from {tester_max:.0f} ns to")
    add("the next edge less the setup time. Output validity is the worst scan output after the rising edge, and")
    add("its margin is to the strobe.")
    return reflow("\n".join(out)) + "\n"


# INTEGRATION NOTES
def pad_numbers():
    numbers = {}
    for line in (ROOT / "doc/pads.rst").read_text().splitlines():
        fields = line.split()
        if len(fields) > 5 and fields[0].isdigit() and fields[5] in ("VDD", "VSS", "IOVDD", "IOVSS"):
            numbers.setdefault(fields[5], []).append((int(fields[0]), fields[1]))
    if sum(len(pads) for pads in numbers.values()) != 28:
        fail("doc/pads.rst does not list 28 supply pads")
    return numbers


def chip_version():
    match = re.search(r"CHIP_VERSION = 8'd(\d+);", (ROOT / "rtl/durazno_pkg.sv").read_text())
    if not match:
        fail("no CHIP_VERSION in rtl/durazno_pkg.sv")
    return match.group(1)


def read_keepout(path):
    if not path.is_file():
        fail(f"{path} is missing")
    facts = {"obstructions": [], "supply": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "placement_blockage":
            facts["blockage"] = [float(value) for value in fields[1].split()]
        elif fields[0] == "obstruction":
            facts["obstructions"].append((fields[1], [float(value) for value in fields[2].split()]))
        elif fields[0] in ("core", "die"):
            facts[fields[0]] = [float(value) for value in fields[1].split()]
        elif fields[0] == "instances_inside":
            facts["inside"] = int(fields[1])
        elif fields[0] == "supply_wires":
            facts["supply"].append((fields[1], int(fields[2])))
    if "blockage" not in facts or "core" not in facts:
        fail(f"{path} has no keep-out")
    return facts


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"the run has no {check} item {name}")


def integration(run, keepout_file, commit, name, scan, eco_logs):
    report = read_report(run)
    figures = report["figures"]
    out = []
    add = out.append

    add(heading("Durazno-BB integration notes", "="))
    add("Durazno-BB is a padded chip: one flat core of standard cells and nine SRAM banks inside a ring of 64")
    add("pads, with seal ring and fill. These notes give what the package, the board and the test floor need")
    add("beyond the pad list (\"Durazno-BB pads\") and the board timing sheet (\"Durazno-BB board timing\").")
    add("")
    add(source_lines(run, commit, name))
    add("")
    add("The figures of this note are filled in by flow/board_notes.py (make board-timing).")
    add("")

    # SUPPLIES
    add(heading("Supplies", "-"))
    numbers = pad_numbers()
    rows = []
    for supply, level, use in (("VDD", "1.2 V", "core, banks"), ("VSS", "0 V", "core ground"),
                               ("IOVDD", "3.3 V", "pad ring"), ("IOVSS", "0 V", "pad ring ground")):
        pads = ", ".join(str(number) for number, side in sorted(numbers[supply]))
        rows.append([supply, level, str(len(numbers[supply])), pads, use])
    add(table(["Supply", "Level", "Pads", "Pad numbers", "Feeds"], rows))
    add("")
    add("The core ring on TopMetal1 and TopMetal2 joins the 8 VDD and 8 VSS pads, and the grid reaches the")
    add("banks through Metal5 straps. ``VDD!`` and ``VDDARRAY!`` of every bank both join VDD. Every pad of a")
    add("supply must be bonded, because the drop figures below assume all of them.")
    add("")
    power = item(report, "power", "total")["text"]
    add(heading("Power and IR drop", "-"))
    add(f"Power is taken with the activity of the testbench's sustained workload ({figures['workload_ns'] / 1e6:.2f} ms")
    add("of simulated time). The sign-off run reports")
    add(f"\"{power}\". The release 1.2 column gives the figures of its sign-off run {RELEASE_1_2_RUN}.")
    add("")
    current = {
        "total": f"{figures['power_mw']:.2f}",
        "clock network": f"{figures['clock_power_mw']:.2f}",
        "registers": f"{figures['sequential_power_mw']:.2f}",
        "logic": f"{figures['combinational_power_mw']:.2f}",
        "banks": f"{figures['macro_power_mw']:.3f}",
        "pads (core side)": f"{figures['pad_power_mw']:.3f}",
        "leakage": f"{figures['leakage_power_mw']:.3f}",
    }
    add(table(["Part", "Release 1.2 (mW)", "This run (mW)"],
              [[part, RELEASE_1_2_POWER[part], value] for part, value in current.items()]))
    add("")
    rows = []
    for net in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{net}")["text"]
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text)
        if not match:
            fail(f"cannot read the {net} drop: {text}")
        percent, limit, millivolts, cell, x, y = match.groups()
        rows.append([net, f"{float(millivolts):.1f}", f"{float(percent):.2f}%", f"{float(limit):.0f}%", f"{x}, {y}"])
    add(table(["Rail", "Worst drop (mV)", "Of 1.2 V", "Limit", "At (um)"], rows))
    add("")
    add("The drop is static, with the pads as ideal sources and without the pads' own current. IOVDD and IOVSS")
    add("feed no core cell and are not analysed. The limit is the specification's 3% per rail, and the chip")
    add("uses a fraction of it, which leaves the package and board their share.")
    add("")

    # KEEP-OUT
    keepout = read_keepout(keepout_file)
    x0, y0, x1, y1 = keepout["blockage"]
    core_x0, core_y0, core_x1, core_y1 = keepout["core"]
    side = x1 - x0
    layers = sorted({layer for layer, box in keepout["obstructions"] if box == keepout["blockage"]})
    add(heading("Corner keep-out", "-"))
    add(f"The south-east corner of the core is reserved for the die temperature monitor of the next revision. It")
    add(f"is a square of {side:.2f} x {y1 - y0:.2f} um, one fifth of the core width ({core_x1 - core_x0:.2f} um),")
    add("measured on the final database:")
    add("")
    add(table(["Corner", "x (um)", "y (um)"], [
        ["lower left", f"{x0:.3f}", f"{y0:.3f}"],
        ["upper right", f"{x1:.3f}", f"{y1:.3f}"],
    ]))
    add("")
    add("Coordinates are in the die frame (origin at the die's lower-left corner). The square shares the core's")
    add(f"east edge (x {core_x1:.3f}) and south edge (y {core_y0:.3f}). It holds:")
    add("")
    add(f"- a hard placement blockage, and {keepout['inside']} instances inside it,")
    add(f"- routing obstructions on {', '.join(layers)}, so no signal wire enters it,")
    supply = {}
    for key, count in keepout["supply"]:
        net, layer, direction = key.split()
        supply.setdefault((layer, direction), {})[net] = count
    crossing = "; ".join(f"{layer} {direction}: " + ", ".join(f"{count} {net}" for net, count in sorted(nets.items()))
                         for (layer, direction), nets in sorted(supply.items()))
    add(f"- the power grid only, as wire segments that enter the square ({crossing}).")
    add("")
    add("The monitor can take the whole square below TopMetal1, and must connect to the straps that cross it or")
    add("leave them in place. Only supply pads stand in front of it on the east side, and no pad on the south side.")
    add("")

    # CLOCKS AND RESET
    add(heading("Clocks, reset and test mode", "-"))
    add("The board timing sheet gives every clock and pin figure. In short:")
    add("")
    add("- ``clk`` is 102.4 MHz from the south pad, 40% to 60% duty cycle, period jitter within the 3% setup")
    add("  uncertainty. ``smp_clk`` (8.192 MHz) and ``spi_sck`` (up to 12.5 MHz, mode 0) are asynchronous to it.")
    add("- ``rst_n`` is asserted asynchronously and released through synchronizers, so both ``clk`` and")
    add("  ``smp_clk`` must run for the release to take effect. ``pps`` is asynchronous and synchronized.")
    add("- ``test_mode`` must be tied low on the board. High, it routes every clock onto ``clk`` and bypasses the")
    add("  reset synchronizers. ``scan_en`` must be tied low too, because it opens every clock gate.")
    add("")
    add("Most ``clk`` registers are clocked through a clock gate, the ``clock_gate`` wrapper around")
    add("``sg13g2_slgcp_1``. A unit gate opens while its unit has work, and a register gate opens in the cycles")
    add("that load its register group. The test enable of every gate is ``scan_en``, which opens them all, and")
    add("this is why the board ties it low. The counts below are those of the design (\"Durazno-BB")
    add("specification\", Clock gates) and are not read from the final database.")
    add("")
    add(table(["Gates", "Count", "Clocks"], [
        ["unit gates", "3", "the correlator engine, the loop engine and the attitude engine"],
        ["register gates", "117", "register groups inside the units"],
        ["all", "120", ""],
    ]))
    add("")
    add("Scan has four chains on ``clk``, all stitched from the placement:")
    add("")
    add("1. Hold ``rst_n`` high and set ``test_mode`` and ``scan_en`` high. Every clock domain then runs on ``clk``.")
    add("2. Shift at 25 MHz, driving ``scan_in[3:0]`` 5 to 12 ns after each rising edge of ``clk`` and strobing")
    add("   ``scan_out[3:0]`` 12 ns before the next one.")
    chains = scan["chains"]
    lengths = ", ".join(f"{chain['flops']:,}" for chain in chains)
    latched = [str(chain["chain"]) for chain in chains if chain["lockups"]]
    falling = [str(chain["chain"]) for chain in chains if chain["falling"]]
    add(f"3. Chain lengths are {lengths} flops ({scan['scan_flops']:,} scan flops, {len(scan['unchained'])} left")
    add(f"   off a chain), as the scan simulation walked them in the final netlist. Chains {' and '.join(latched)}")
    add("   carry lockup latches where they leave the SPI and the sample clock branch, and")
    if len(falling) == 1:
        add(f"   chain {falling[0]} holds flops that change on the falling edge (the ``spi_miso`` flop among them).")
    else:
        add(f"   chains {' and '.join(falling)} hold flops that change on the falling edge (the ``spi_miso`` flop")
        add("   among them).")
    add("4. Capture is one ``clk`` pulse with ``scan_en`` low. The project's scan simulation covers shift only,")
    add("   through every chain of the final netlist (tests/scan). Capture is not simulated.")
    add("")

    # RELEASES
    add(heading("Releases", "-"))
    add(table(["Release", "``ID`` version", "Built by", "Masks"], [
        ["1.1", "1", "``make signoff`` in a checkout of the tag v1.1 (d11450f)", "all"],
        ["1.2", "2", "``make signoff`` in a checkout of the tag v1.2 (4865f5d)", "metal and via only"],
        ["2.0", chip_version(), "``make signoff`` in a checkout of the tag v2.0 (flow files of 5a65c00)", "all"],
    ]))
    add("")
    add("Release 1.2 added ``PPS_FALLING`` (``CONTROL[3]``) to release 1.1 as a change of the metal and via masks")
    add("only. Release 2.0 keeps the function of release 1.2 in a new layout, built for lower power with register")
    add("clock gates and a clock tree made for them, and its ``make signoff`` runs the whole flow from the RTL.")
    add("")
    add("``PPS_FALLING`` is on a scan chain like every other register, and it resets to 0 with ``rst_n``.")
    add("")

    # VIEWS
    add(heading("Views", "-"))
    add("``make views`` writes the hand-off views of the final database into build/views, and")
    add("``make views-readback`` reads each back with the tool that uses it.")
    add("")
    add(table(["View", "File"], [
        ["layout, seal ring and fill", "durazno_chip.gds"],
        ["abstract", "durazno_chip.lef"],
        ["timing model per corner (func)", "durazno_chip_<corner>.lib"],
        ["netlist", "durazno_chip.v"],
        ["netlist with supplies", "durazno_chip.pg.v"],
        ["parasitics per corner", "durazno_chip_<corner>.spef"],
        ["constraints", "durazno_chip_func.sdc, durazno_chip_shift.sdc"],
    ]))
    add("")
    add("The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.")
    add("")

    # MISSES
    add(heading("Known misses", "-"))
    verdict = report["verdict"]
    if verdict == "PASS":
        add("The run gave SIGNOFF PASS. Items that the command reported as other than passed are listed here")
    else:
        add(f"The run gave SIGNOFF {verdict}, so the chip is not signed off. Every item that did not pass is listed")
    add("here with its figure, followed by the open rows of the project's pending list.")
    add("")
    rows = []
    for check, entry in report["checks"].items():
        for result in entry["items"]:
            if result["status"] == "pass":
                continue
            if result["name"].startswith("pending/"):
                text = "a pending row with nothing left under it"
            else:
                text = re.split(r"[:;]", result["text"])[0].strip()
            rows.append([check, f"``{result['name']}``", result["status"], text])
    if rows:
        add(table(["Check", "Item", "Status", "Figure"], rows))
    else:
        add("Every item of the run passed.")
    add("")
    keys = []
    for line in (ROOT / "signoff/pending").read_text().splitlines():
        if line.strip():
            key, _, text = line.partition("  ")
            keys.append(f"``{key}``" + (" (a fault of the command)" if text.startswith("tool:") else ""))
    if keys:
        add(f"The pending list holds {len(keys)} rows: {', '.join(keys)}. Each row gives its figure and cause,")
        add("and the README repeats them.")
    else:
        add("The pending list is empty.")
    known = [line.partition("  ") for line in (ROOT / "signoff/known_issues").read_text().splitlines() if line.strip()]
    if known:
        add("Misses that the sign-off command does not report, from ``signoff/known_issues``:")
        add("")
        for key, _, text in known:
            add(f"- ``{key}``: {text.strip()}")
        add("")
    else:
        add("``signoff/known_issues`` lists no miss that the sign-off command does not report.")
        add("")
    if any(key.startswith("``durazno_chip:routing:top_layer") for key in keys):
        add("The bond pads are the chip's ports and are drawn on TopMetal2, so the routing check counts the")
        add("signal ports as nets above Metal5, while ``make check-layers`` finds no routed signal wire above")
        add("Metal5.")
    add("")
    rounds = sorted(eco_logs.glob("6_1_eco_[0-9]*.log"))
    if not rounds:
        fail(f"no ECO round log in {eco_logs}")
    add(f"The layout took {len(rounds)} timing ECO round{'s' if len(rounds) > 1 else ''} on the routed database,")
    add("which routed as follows. The ECO keeps the last round that routed clean and left no negative shift hold.")
    add("")
    for number, log in enumerate(rounds, 1):
        routed = re.findall(r"^ECO routed setup .*$", log.read_text(), re.M)
        if not routed:
            fail(f"no routed setup line in {log}")
        add(f"- round {number}: ``{routed[-1].strip()}``")
    add("")
    return reflow("\n".join(out)) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document", choices=["board-timing", "integration"])
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("facts", type=Path, help="timing session folder, or the keep-out report")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run-name", required=True, help="the run's name in the run table")
    parser.add_argument("--scan", type=Path, help="chains.json of the scan simulation on the final netlist")
    parser.add_argument("--eco-logs", type=Path, help="folder with the ECO round logs of the run's flow")
    arguments = parser.parse_args()
    run = arguments.run.absolute()
    if arguments.document == "board-timing":
        sys.stdout.write(board_timing(run, arguments.facts, arguments.commit, arguments.run_name))
    else:
        if arguments.scan is None or arguments.eco_logs is None:
            fail("the integration notes need --scan and --eco-logs")
        scan = json.loads(arguments.scan.read_text())
        sys.stdout.write(integration(run, arguments.facts, arguments.commit, arguments.run_name, scan,
                                     arguments.eco_logs))


if __name__ == "__main__":
    main()

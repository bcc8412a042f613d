#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

import check_result
from check_result import result

RATIO_MAX_PCT = 15.0
COPIES = {"pse_slice": 4, "pse_top": 1}
RUNS = {
    "workload": {"power_run": "test=workload", "power_from": "workload_start_ns", "power_to": "workload_end_ns"},
    "idle": {"power_run": "test=idle", "power_from": "idle_start_ns", "power_to": "idle_end_ns"},
}


def measure(level, config, run, folder, threads, reuse):
    """Standard-cell power in mW of one level on one run, from sign-off's own power check."""
    if not reuse:
        command = ["signoff", "run", config, "--only", "power", "--out", str(folder), "-j", str(threads)]
        for name, value in RUNS[run].items():
            command += ["-D", f"{name}={value}"]
        log = folder.with_name(folder.name + ".log")
        log.parent.mkdir(parents=True, exist_ok=True)
        with open(log, "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        text = log.read_text()
        if "[vars] has no such entry" in text:
            raise ValueError(f"signoff/{level}.toml has no [vars] entries {', '.join(RUNS[run])} to choose the workload; see {log}")
    report_path = folder / "report.json"
    if not report_path.exists():
        raise ValueError(f"no {report_path}")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ValueError(f"{report_path} has no power check")
    if power.get("status") != "pass":
        failed = [f"{item['name']}: {item['text']}" for item in power.get("items", []) if item.get("status") != "pass"]
        raise ValueError(f"the power check says {power.get('status')} in {report_path}: {'; '.join(failed[:3])}")
    total_item = next((item for item in power.get("items", []) if item.get("name") == "total"), None)
    wanted = RUNS[run]["power_run"]
    if total_item is None or f"on the run {wanted}" not in total_item.get("text", ""):
        raise ValueError(f"{report_path} was not measured on the run {wanted}")
    figures = power.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in figures]
    if missing:
        raise ValueError(f"{report_path} lacks {', '.join(missing)}")
    # Each figure is a record whose value is the number
    values = {name: (figure["value"] if isinstance(figure, dict) else figure) for name, figure in figures.items()}
    cells = values["power_mw"] - values["macro_power_mw"] - values.get("pad_power_mw", 0.0)
    return cells, values


def main():
    parser = argparse.ArgumentParser(description="Idle power over sustained-workload power, standard cells only.")
    parser.add_argument("--out", default="build/signoff", help="folder that holds the power runs")
    parser.add_argument("-j", dest="threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="read the reports of earlier runs, run nothing")
    parser.add_argument("--top-config", default="signoff/pse_top.toml",
                        help="sign-off configuration of the top: the base's, or the ECO revision's")
    arguments = parser.parse_args()
    configs = {"pse_slice": "signoff/pse_slice.toml", "pse_top": arguments.top_config}
    top_name = Path(arguments.top_config).stem

    engine = {}
    for run in RUNS:
        engine[run] = 0.0
        for level, copies in COPIES.items():
            folder = Path(arguments.out) / f"power_{run}_{top_name if level == 'pse_top' else level}"
            try:
                cells, figures = measure(level, configs[level], run, folder, arguments.threads, arguments.reuse)
            except Exception as error:
                result(False, f"{level}/{run}", str(error), "the measurement could not run")
                engine[run] = None
                continue
            result(cells > 0.0, f"{level}/{run}",
                   f"standard cells {cells:.4g} mW (total {figures['power_mw']:.4g}, macros {figures['macro_power_mw']:.4g}),"
                   f" window {figures['workload_ns']:.6g} ns, {copies} {'copy' if copies == 1 else 'copies'}", "above 0 mW")
            if engine[run] is not None:
                engine[run] += copies * cells

    if engine["idle"] is None or engine["workload"] is None:
        result(False, "engine/idle_ratio", "a level's power is missing", f"at most {RATIO_MAX_PCT}%")
    else:
        ratio = 100.0 * engine["idle"] / engine["workload"]
        result(ratio <= RATIO_MAX_PCT, "engine/idle_ratio",
               f"{ratio:.1f}%, idle {engine['idle']:.4g} mW over workload {engine['workload']:.4g} mW",
               f"at most {RATIO_MAX_PCT}%")
    return 1 if check_result.failures else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import tomllib
from pathlib import Path

from tables import CannotRun, default_out, run

# The drops of the two levels add, so the 3% per rail is shared (integration notes, Power).
SHARES = {"stibnite_cor": 2.4, "cor_cluster": 0.6}
TOTAL = 3.0


def signoff_ir(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    if report.get("early"):
        raise CannotRun(f"{path} is from an early run, which has no ir check")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise CannotRun(f"{path}: the ir check did not run")
    if ir.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path}: the ir check ended '{ir.get('status')}'")
    # Sign-off gives each figure of a check as a record with its value.
    figure = ir.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path}: the ir check gives no ir_drop_pct")
    return ir, float(figure)


def configuration(path):
    """The configuration with its included files, as signoff adds them up."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no configuration {path}")
    settings = tomllib.loads(path.read_text())
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = configuration(Path(include) if Path(include).is_file() else path.parent.parent / include)
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = {**value, **settings[key]}
            else:
                settings.setdefault(key, value)
    return settings


def feed_model(settings):
    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        return None, "its block pins on their highest layer (no [power] sources given)"
    parts = []
    for net, points in sorted(sources.items()):
        layers = sorted({str(point[0]) for point in points})
        parts.append(f"{net} at {len(points)} points on {', '.join(layers)}")
    return sources, "feed points: " + "; ".join(parts)


def body(arguments):
    def check(report):
        levels = [("stibnite_cor", arguments.top_report, arguments.top_config),
                  ("cor_cluster", arguments.cluster_report, arguments.cluster_config)]
        report.line("static IR drop of both levels against their shares of the 3% per rail")
        report.line()
        total = 0.0
        for level, report_path, config_path in levels:
            ir, figure = signoff_ir(report_path)
            sources, model = feed_model(configuration(config_path))
            share = SHARES[level]
            total += figure
            report.line(f"{level}: {figure:.3f}% against a share of {share}% (sign-off ir {ir['status']})")
            report.line(f"  fed at {model}")
            for item in ir.get("items", []):
                report.line(f"  {item.get('name')}: {item.get('status')}, {item.get('text', '')}")
            if figure > share:
                report.problem(f"{level}: {figure:.3f}% is over its share of {share}%")
            # The top's figure means something only with the bumps' feed points: a grid fed over
            # all its straps drops far less than the chip's.
            if level == "stibnite_cor" and sources is None:
                report.problem("stibnite_cor: fed over all its block pins, not at the points under the power "
                               "bumps that the specification states, so its figure is optimistic")
        report.line()
        report.line(f"both levels: {total:.3f}% against {TOTAL}%")
        if total > TOTAL:
            report.problem(f"the levels add to {total:.3f}%, over {TOTAL}%")
        return f"top plus cluster {total:.3f}% of {TOTAL}%"
    return check


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels against their shares (DR-8).")
    parser.add_argument("--top-report", default="build/signoff/stibnite_cor/report.json")
    parser.add_argument("--cluster-report", default="build/signoff/cor_cluster/report.json")
    parser.add_argument("--top-config", default="signoff/stibnite_cor.toml")
    parser.add_argument("--cluster-config", default="signoff/cor_cluster.toml")
    parser.add_argument("--report", default=default_out("ir_shares"))
    arguments = parser.parse_args()
    run("ir_shares", arguments.report, body(arguments))


if __name__ == "__main__":
    main()

"""Excerpt of a sign-off run for runs/: the tool's lines, then each mode's slack items.

Usage: signoff_excerpt.py LOG REPORT_JSON RUN_NAME OUT
LOG is what `signoff run` printed; REPORT_JSON its report.json. The output says that it was
generated, by what, and from which files.
"""
import json
import sys


def main():
    log_path, report_path, run_name, out_path = sys.argv[1:5]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if not line.startswith(("real", "user", "sys"))]
    with open(report_path) as handle:
        report = json.load(handle)
    slack = report["checks"]["slack"]["items"]
    if not slack:
        sys.exit("no slack items in " + report_path)
    with open(out_path, "w") as out:
        out.write(f"Sign-off run of {run_name}: written by flow/signoff_excerpt.py from {log_path} and {report_path}.\n\n")
        out.write("== The tool's lines\n")
        out.write("\n".join(line for line in lines if line.strip()) + "\n\n")
        out.write("== Worst path of each slack item, by mode and corner\n")
        for item in slack:
            out.write(f"{item['status']:5} {item['name']:28} {item['text']}\n")


if __name__ == "__main__":
    main()

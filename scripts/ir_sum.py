#!/usr/bin/env python3
"""IR drop summed over the two levels"""
import json
import sys

LIMIT_PCT = 3.0


def drop_of(path):
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figure)


def main():
    face_report = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/sgm_face-full/report.json"
    top_report = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/sgm_top-full/report.json"
    try:
        face = drop_of(face_report)
        top = drop_of(top_report)
    except (OSError, ValueError) as error:
        print(f"ir_sum: FAIL, cannot run: {error}")
        return 1

    # The top's worst drop lies at the partitions' supply pins, so the partition's worst drop adds to it there.
    total = face + top
    print(f"ir_sum: partition {face:.3f}% ({face_report}), top {top:.3f}% ({top_report})")
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"ir_sum: {verdict}, {total:.3f}% at the worst partition's supply pins (limit {LIMIT_PCT}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import sys

KEYS = ["setup", "hold", "in_setup", "in_hold", "out_setup", "out_hold"]


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()
    words = lines[0].split()
    values = dict(zip(words[3::2], words[4::2]))
    faults = [line for line in lines[1:] if line.startswith("FAIL")]
    return words[1], words[2], values, faults


def main():
    parser = argparse.ArgumentParser(description="Set the view SDC's worst slacks against the block's own.")
    parser.add_argument("flow")
    parser.add_argument("view")
    parser.add_argument("--margin", type=float, default=0.5, help="ps, beyond the reference registers' offset")
    args = parser.parse_args()

    mode, corner, flow, _ = read_report(args.flow)
    _, _, view, faults = read_report(args.view)
    failed = list(faults)
    limit = float(flow["offset"]) + args.margin
    print(f"{mode} at {corner} (slack in ps, view and own SDC may differ by {limit:.3f})")
    print(f"  {'':10} {'own SDC':>10} {'view SDC':>10} {'view-own':>10}")
    for key in KEYS:
        own, plain = flow.get(key, "-"), view.get(key, "-")
        if own == "-" or plain == "-":
            print(f"  {key:10} {own:>10} {plain:>10} {'-':>10}")
            if own != plain:
                failed.append(f"{key}: a path in only one of the two")
            continue
        difference = float(plain) - float(own)
        print(f"  {key:10} {float(own):10.3f} {float(plain):10.3f} {difference:10.3f}")
        if abs(difference) > limit:
            failed.append(f"{key} differs by {difference:.3f} ps, more than {limit:.3f} ps")
    for fault in failed:
        print(f"FAIL: {fault}")
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

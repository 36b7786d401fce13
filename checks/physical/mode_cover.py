import argparse
from common import Failed, load_config, run

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the level's sign-off configuration")
parser.add_argument("--covered", nargs="*", default=[], help="modes that the check times")
parser.add_argument("--left-out", nargs="*", default=[], help="MODE=REASON")
args = parser.parse_args()


def main(check):
    config = load_config(args.config)
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        raise Failed(f"{args.config} names no mode")
    left_out = {}
    for item in args.left_out:
        mode, _, reason = item.partition("=")
        if not reason.strip():
            raise Failed(f"mode {mode} is left out without a reason")
        left_out[mode] = reason.strip()
    for mode in left_out:
        if mode not in modes:
            raise Failed(f"mode {mode} is left out but {args.config} has no such mode")
    for mode in modes:
        if mode in args.covered and mode in left_out:
            check.miss(f"{mode} is both timed and left out")
        elif mode in args.covered:
            print(f"{mode}: timed")
        elif mode in left_out:
            print(f"{mode}: left out, {left_out[mode]}")
        else:
            check.miss(f"{mode} of {args.config} is neither timed nor left out with a reason")


run("port-references modes", main)

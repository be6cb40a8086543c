#!/usr/bin/env python3
# Protocol model runner

import argparse
import pathlib
import re
import subprocess
import sys
import time


def parse_args():
    parser = argparse.ArgumentParser(description="Check Murphi models with Rumur.")
    parser.add_argument("models", nargs="+", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/formal"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=300.0, help="seconds per model")
    parser.add_argument("--rumur", default="rumur")
    parser.add_argument("--cc", default="cc")
    parser.add_argument("--set", dest="settings", action="append", default=[],
                        metavar="NAME=VALUE", help="override a model constant")
    parser.add_argument("--expect-error", action="store_true",
                        help="pass only when the checker reports an error")
    return parser.parse_args()


def apply_settings(text, settings):
    for setting in settings:
        name, _, value = setting.partition("=")
        pattern = re.compile(r"^(\s*" + re.escape(name) + r"\s*:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit(f"error: constant {name} not found exactly once")
    return text


def run_model(model, args):
    tag = "-".join(s.split("=")[0].lower() for s in args.settings)
    stem = model.stem + ("-" + tag if tag else "")
    work = args.build / stem
    work.mkdir(parents=True, exist_ok=True)

    # Write the model with its overrides
    source = work / (stem + ".m")
    source.write_text(apply_settings(model.read_text(), args.settings))

    # Generate and compile the verifier
    print(f"{stem}: generating verifier", flush=True)
    verifier_c = work / (stem + ".c")
    subprocess.run([args.rumur, "--threads", str(args.threads),
                    "--deadlock-detection", "stuck",
                    "--colour", "off",
                    "--output", str(verifier_c), str(source)], check=True)
    verifier = work / stem
    print(f"{stem}: compiling", flush=True)
    subprocess.run([args.cc, "-std=c11", "-O2", "-mcx16", "-o", str(verifier),
                    str(verifier_c), "-lpthread"], check=True)

    # Run the verifier under the time limit
    print(f"{stem}: checking (limit {args.limit:.0f} s)", flush=True)
    log = work / (stem + ".log")
    start = time.monotonic()
    with log.open("w") as out:
        try:
            result = subprocess.run([str(verifier)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.limit)
            timed_out = False
        except subprocess.TimeoutExpired:
            timed_out = True
    elapsed = time.monotonic() - start
    text = log.read_text()

    # Read the verdict
    states = re.search(r"(\d+) states, (\d+) rules fired", text)
    count = states.group(1) if states else "?"
    failure = re.search(r"^\s*(Assertion failed: .*|invariant .* failed|"
                        r"liveness .* failed|deadlock.*)$", text, re.MULTILINE | re.IGNORECASE)
    if timed_out:
        print(f"{stem}: FAIL, over {args.limit:.0f} s, log {log}")
        return False
    clean = "No error found" in text and result.returncode == 0
    found = re.search(r"\d+ error\(s\) found", text) is not None
    if failure:
        print(f"{stem}: checker reports: {failure.group(1).strip()}")
    if args.expect_error:
        passed = found and not clean
        verdict = "counterexample found" if passed else "no counterexample"
    else:
        passed = clean
        verdict = "no error" if passed else "error"
    status = "PASS" if passed else "FAIL"
    print(f"{stem}: {status}, {verdict}, {count} states, {elapsed:.1f} s, log {log}",
          flush=True)
    return passed


def main():
    args = parse_args()
    results = [run_model(model, args) for model in args.models]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()

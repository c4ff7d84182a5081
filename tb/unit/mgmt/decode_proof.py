#!/usr/bin/env python3
"""Prove the engine's folded decode of address + 1 equal to the decode of the sum."""
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("engine", type=pathlib.Path)
parser.add_argument("build", type=pathlib.Path)
parser.add_argument("--break-rule", action="store_true", help="prove a wrong copy, which must fail")
args = parser.parse_args()

text = args.engine.read_text()
match = re.search(r"  function automatic logic \[2:0\] decode\(.*?(?=  logic \[31:0\] following)", text, re.S)
if not match or "decode_following" not in match.group(0):
    sys.exit("decode_proof: decode and decode_following not found in " + str(args.engine))
functions = match.group(0)
if args.break_rule:
    functions = functions.replace("a[19:16] != 4'h1", "a[19:16] != 4'h3")

args.build.mkdir(parents=True, exist_ok=True)
source = args.build / "decode_proof.sv"
source.write_text(f"""module decode_proof (input logic [31:0] address, output logic same);
{functions}
  logic [31:0] following;
  assign following = address + 1'b1;
  assign same = decode(following[31:5]) == decode_following(address);
endmodule
""")
result = subprocess.run(["yosys", "-q", "-p", f"read_slang {source}; prep -top decode_proof; flatten; "
                         "sat -prove same 1 -verify"], capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    sys.exit("decode_proof: the folded decode differs from the decode of address + 1")
print("decode_proof: folded decode equals the decode of address + 1 for every address")

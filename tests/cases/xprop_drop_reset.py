#!/usr/bin/env python3
import pathlib
import shutil
import sys


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    result = target / "msu_result.sv"
    text = result.read_text()
    reset_line = "      steer_valid <= 1'b0;\n"
    if text.count(reset_line) != 1:
        sys.exit(f"expected one reset of steer_valid in {result}")
    result.write_text(text.replace(reset_line, ""))
    print(f"{result}: steer_valid reset removed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import pathlib
import sys

WITHDRAWN = {"fakeram_256x128"}
NEEDED = {"fakeram_256x64"}


def main():
    flow_home = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    platform = flow_home / "platforms" / "asap7"

    lefs = sorted((platform / "lef").glob("fakeram*.lef"))
    libs = sorted((platform / "lib" / "NLDM").glob("fakeram*.lib"))
    if not lefs or not libs:
        sys.exit(f"memories: no fakeram views under {platform}")

    lefs = [path for path in lefs if path.stem not in WITHDRAWN]
    libs = [path for path in libs if path.stem not in WITHDRAWN]
    missing = NEEDED - {path.stem for path in lefs}
    missing |= NEEDED - {path.stem for path in libs}
    if missing:
        sys.exit(f"memories: {' '.join(sorted(missing))} not installed")

    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as stream:
        stream.write("# Written by flow/memories.py from the installed platform.\n")
        stream.write(f"# {' '.join(sorted(WITHDRAWN))} is withdrawn and left out.\n")
        stream.write("MEMORY_LEFS := \\\n")
        stream.write("".join(f"  {path} \\\n" for path in lefs))
        stream.write("\nMEMORY_LIBS := \\\n")
        stream.write("".join(f"  {path} \\\n" for path in libs))
        stream.write("\n")
    print(f"memories: {len(lefs)} LEF and {len(libs)} Liberty views in {output}")


if __name__ == "__main__":
    main()

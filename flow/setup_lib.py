import argparse
import gzip
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--platform", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--flavours", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--withdrawn", nargs="*", default=[])
args = parser.parse_args()


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)


# start from an empty library so that nothing withdrawn survives a rerun
if args.out.exists():
    shutil.rmtree(args.out)

# the kit ships a later fast view of one group too; keep one release per group
CELL_GROUPS = [("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"),
               ("INVBUF", "220122"), ("SEQ", "220123")]

kit_lef = args.platform / "lef"
kit_lib = args.platform / "lib" / "NLDM"
kit_gds = args.platform / "gds"

copy(kit_lef / "asap7_tech_1x_201209.lef", args.out / "tech.lef")

# standard cells
for flavour in args.flavours:
    copy(kit_lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef",
         args.out / "lef" / f"cells_{flavour}.lef")
    copy(kit_gds / f"asap7sc7p5t_28_{flavour}_220121a.gds",
         args.out / "gds" / f"cells_{flavour}.gds")
    for corner in args.corners:
        for group, release in CELL_GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{release}.lib"
            source = kit_lib / name
            if not source.exists():
                source = kit_lib / f"{name}.gz"
            copy(source, args.out / corner / name)

# macros have one typical view, used at every corner under a library name of its own
for macro in args.macros:
    copy(kit_lef / f"{macro}.lef", args.out / "lef" / f"{macro}.lef")
    text = (kit_lib / f"{macro}.lib").read_text()
    for corner in args.corners:
        target = args.out / corner / f"{macro}.lib"
        target.write_text(re.sub(rf"library\s*\(\s*{macro}\s*\)", f"library({macro}_{corner})", text, count=1))

leftover = [path for macro in args.withdrawn
            for path in args.out.rglob(f"*{macro}*")]
if leftover:
    raise SystemExit(f"withdrawn macro in the library: {leftover}")

for corner in args.corners:
    count = len(list((args.out / corner).glob("*.lib")))
    print(f"{corner}: {count} liberty files")
print(f"lef: {sorted(path.name for path in (args.out / 'lef').glob('*.lef'))}")

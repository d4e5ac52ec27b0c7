# ==============================================================================
# eco_gds.py: stream a patched top's DEF to GDS with KLayout
# ==============================================================================
"""Usage: python3 flow/eco_gds.py ECO_DIR"""

import os
import pathlib
import re
import subprocess
import sys

flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
platform = flow_home / "platforms" / "asap7"

build = pathlib.Path(sys.argv[1])
suffix = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""
definition = build / "8_final.def"
output = build / "8_final.gds"

lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lefs += [platform / "lef" / "fakeram_256x64.lef"]
lefs.append(pathlib.Path(f"build/rse_partition{suffix}/abstract/rse_partition.lef"))
streams = [platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "R", "SL")]
streams.append(pathlib.Path(f"build/rse_partition{suffix}/8_final.gds"))

for path in [definition, *lefs, *streams]:
    if not path.is_file():
        sys.exit(f"eco_gds: {path} not found")

# KLayout reads the LEF paths of a technology file relative to the DEF's folder
template = (platform / "KLayout" / "asap7.lyt").read_text()
paths = "".join(
    f"<lef-files>{os.path.relpath(path.resolve(), definition.parent.resolve())}</lef-files>" for path in lefs
)
technology = build / "klayout.lyt"
technology.write_text(re.sub(r"<lef-files>.*?</lef-files>", paths, template, count=1, flags=re.S))

# The table SRAM has an abstract only, so its cell stays empty in the GDS
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram_256x64")
command = [
    "klayout", "-zz",
    "-rd", "design_name=kohuhu_rse",
    "-rd", f"in_def={definition}",
    "-rd", "in_files=" + " ".join(str(path) for path in streams),
    "-rd", "seal_file=",
    "-rd", f"out_file={output}",
    "-rd", f"tech_file={technology}",
    "-rd", "layer_map=",
    "-r", str(flow_home / "util" / "def2stream.py"),
]
log = build / "logs" / "8_final_gds.log"
log.parent.mkdir(parents=True, exist_ok=True)
with open(log, "w") as stream:
    status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
text = log.read_text()
if status != 0 or not output.is_file():
    sys.exit(f"eco_gds: klayout failed with status {status}, see {log}")
for pattern in (r"\[ERROR\]", r"LEF Cell '(?!fakeram_256x64)[^']*' has no matching GDS"):
    found = re.search(pattern, text)
    if found:
        sys.exit(f"eco_gds: {found.group(0)} in {log}")
print(f"eco_gds: wrote {output}")

# GDS of a DEF with the kit's cell layouts
import os
import subprocess
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
if "FLOW_HOME" not in os.environ:
    print("FAIL gds: FLOW_HOME is not set")
    sys.exit(1)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
settings = subprocess.run(["tclsh"], input='source flow/settings.tcl; puts "$tech_lef $cell_lef $sram_lef $sram_cell $kit_sram"',
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if settings.returncode != 0:
    print(f"FAIL gds: flow/settings.tcl could not be read: {settings.stdout.strip()}")
    sys.exit(1)
tech_lef, cell_lef, sram_lef, sram_cell, kit_sram = settings.stdout.split()

# Read the DEF with its LEFs, the platform's layer map and the cells' layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef, cell_lef, sram_lef]
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layout_files = [os.path.join(platform, "gds/sg13g2_stdcell.gds"),
                             os.path.join(kit_sram, "gds", f"{sram_cell}.gds")]
config.read_lef_with_def = False
for path in [source, *config.lef_files, config.map_file, *config.macro_layout_files]:
    if not os.path.isfile(path):
        print(f"FAIL gds: cannot read {path}")
        sys.exit(1)
layout = db.Layout()
layout.read(source, options)
layout.write(target)
print(f"Gds: {source} written as {target}, {layout.cells()} cells, top {layout.top_cell().name}")

"""Layout picture of a placed DEF, for the run records: python3 layout_image.py DEF PNG"""
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

def_path, png_path = sys.argv[1:3]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
srams = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
                    f"{srams}/RM_IHPSG13_2P_256x32_c2_bm_bist.lef", f"{srams}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = True

view = klay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1100)

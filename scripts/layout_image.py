# Draws a placed or routed DEF as a PNG, with the kit's LEF views for cells and SRAMs.
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
                    sram + "/RM_IHPSG13_1P_256x48_c2_bm_bist.lef", sram + "/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["AMC_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["AMC_PNG"], 1000, 520)

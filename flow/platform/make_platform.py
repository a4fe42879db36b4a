#!/usr/bin/env python3
# ============================================================================
# make_platform.py : flow platform generated from the installed kit
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# Added to the stock don't-use list. Tri-state drivers have no use in a
# standard-cell block, and delay cells are kept for hold repair alone. The
# weakest buffer is kept for hold repair too, because fanout repair strings
# it into slow chains on high-fanout nets.
DONT_USE_EXTRA = [
    "sg13g2_buf_1",
    "sg13g2_ebufn_2", "sg13g2_ebufn_4", "sg13g2_ebufn_8",
    "sg13g2_einvn_2", "sg13g2_einvn_4", "sg13g2_einvn_8",
    "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
    "sg13g2_antennanp",
]

CTS_BUF_LIST = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
CTS_ROOT_BUF = "sg13g2_buf_16"

HOLD_BUF_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd3_1",
                  "sg13g2_buf_1", "sg13g2_buf_2"]

# Fill without decap, which the kit's checks reject before detailed routing
FILL_CELLS = ["sg13g2_fill_1", "sg13g2_fill_2"]

# The kit's fanout limit of 8 binds clock nets too
CTS_CLUSTER_SIZE = 8

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------

SIGNAL_LAYERS = ("Metal2", "Metal5")
GRID_LAYERS = ("Metal1", "TopMetal1")

# Tracks on the cells' own grid: 0.48 um sites, 0.42 um row pitch (9 per row)
TRACKS = [
    ("Metal1", 0.0, 0.48, 0.0, 0.42),
    ("Metal2", 0.0, 0.48, 0.0, 0.42),
    ("Metal3", 0.0, 0.48, 0.0, 0.42),
    ("Metal4", 0.0, 0.48, 0.0, 0.42),
    ("Metal5", 0.0, 0.48, 0.0, 0.42),
    ("TopMetal1", 1.46, 2.28, 1.46, 2.28),
]

# Global-route capacity withheld per layer, heaviest on the crowded Metal2
ROUTE_ADJUSTMENT = [("Metal2", 0.65), ("Metal3", 0.5), ("Metal4", 0.15),
                    ("Metal5", 0.15)]

# ----------------------------------------------------------------------------
# Wire RC (kohm/um, pF/um, kohm per via cut)
# ----------------------------------------------------------------------------

# Fitted by fit_rc.py on every net whose pins are the same in the global-routed
# and the routed database: extracted C (rcx_patterns.rules) against the
# estimate's own length per layer, and extracted R against that length and the
# estimate's cut count, both read from rc_probe.tcl. Each net's C error is
# weighted by its driver's strength squared, so the fit minimizes stage delay
# error rather than wire capacitance error. The estimate joins pins to the
# global-route grid on Metal2, so Metal2's capacitance lies below the
# extracted value per micron. Neither model puts wire on Metal1, which takes
# Metal2's values.
LAYER_RC = [
    ("Metal1", 5.583E-04, 9.567E-05),
    ("Metal2", 5.583E-04, 9.567E-05),
    ("Metal3", 5.439E-04, 1.564E-04),
    ("Metal4", 4.456E-04, 1.393E-04),
    ("Metal5", 4.564E-04, 1.574E-04),
]
VIA_RC = [("Via1", 1.464E-02), ("Via2", 1.284E-02), ("Via3", 1.770E-02),
          ("Via4", 1.896E-02)]

# Layer values weighted by each net class's estimated length per layer
WIRE_RC = [("signal", 5.249E-04, 1.305E-04), ("clock", 5.329E-04, 1.300E-04)]

# Sign-off's maximum and minimum extraction corners scale every capacitance,
# and the flow's estimates at the slow and fast corners follow them
RC_SPREAD = [("slow", 1.12), ("fast", 0.88)]

# Standard-cell grid
RAIL_WIDTH = 0.44
RAIL_PITCH = 7.56
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6

REPLACED = {"config.mk", "make_tracks.tcl", "fastroute.tcl", "setRC.tcl",
            "pdn.tcl", "settings.tcl"}


def liberty_cells(path):
    with open(path) as handle:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', handle.read(),
                              re.M))


def stock_dont_use(config):
    with open(config) as handle:
        text = handle.read()
    block = re.search(r"DONT_USE_CELLS \+=(.*?)\n\s*\n", text, re.S)
    if not block:
        sys.exit("make_platform: stock DONT_USE_CELLS not found")
    return block.group(1).replace("\\", " ").split()


def write(path, text):
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stock = os.path.abspath(args.stock)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Every named cell must exist in the kit
    cells = liberty_cells(os.path.join(
        stock, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    named = (DONT_USE_EXTRA + CTS_BUF_LIST + HOLD_BUF_CELLS + FILL_CELLS
             + stock_dont_use(os.path.join(stock, "config.mk")))
    missing = sorted(set(named) - cells)
    if missing:
        sys.exit("make_platform: not in the kit: " + " ".join(missing))

    # Stock views by link
    for name in sorted(os.listdir(stock)):
        if name in REPLACED:
            continue
        link = os.path.join(out, name)
        if os.path.islink(link):
            os.remove(link)
        os.symlink(os.path.join(stock, name), link)

    # Flow settings
    write(os.path.join(out, "config.mk"), f"""\
include {stock}/config.mk

export DONT_USE_CELLS += {" ".join(DONT_USE_EXTRA)}
export FILL_CELLS = {" ".join(FILL_CELLS)}
export CTS_BUF_LIST = {" ".join(CTS_BUF_LIST)}
export CTS_ROOT_BUF = {CTS_ROOT_BUF}
export CTS_CLUSTER_SIZE = {CTS_CLUSTER_SIZE}
export HOLD_BUF_CELLS = {" ".join(HOLD_BUF_CELLS)}

export MIN_ROUTING_LAYER = {SIGNAL_LAYERS[0]}
export MAX_ROUTING_LAYER = {SIGNAL_LAYERS[1]}
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PDN_TCL = $(PLATFORM_DIR)/pdn.tcl
export GRID_BOTTOM_LAYER = {GRID_LAYERS[0]}
export GRID_TOP_LAYER = {GRID_LAYERS[1]}
""")

    write(os.path.join(out, "make_tracks.tcl"), "".join(
        f"make_tracks {layer} -x_offset {xo} -x_pitch {xp} "
        f"-y_offset {yo} -y_pitch {yp}\n"
        for layer, xo, xp, yo, yp in TRACKS))

    write(os.path.join(out, "fastroute.tcl"), "".join(
        f"set_global_routing_layer_adjustment {layer} {value}\n"
        for layer, value in ROUTE_ADJUSTMENT)
        + f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}\n")

    write(os.path.join(out, "setRC.tcl"), "".join(
        f"set_layer_rc -layer {layer} -resistance {r:.4E} -capacitance {c:.4E}\n"
        for layer, r, c in LAYER_RC)
        + "".join(f"set_wire_rc -{kind} -resistance {r:.4E} -capacitance {c:.4E}\n"
                  for kind, r, c in WIRE_RC)
        + "".join(f"set_layer_rc -via {via} -resistance {r:.4E}\n"
                  for via, r in VIA_RC))

    write(os.path.join(out, "pdn.tcl"), f"""\
add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {GRID_LAYERS[1]}
add_pdn_stripe -grid core -layer {GRID_LAYERS[0]} -width {RAIL_WIDTH} -pitch {RAIL_PITCH} -offset 0 -followpins
add_pdn_stripe -grid core -layer {GRID_LAYERS[1]} -width {STRAP_WIDTH} -pitch {STRAP_PITCH} -offset {STRAP_OFFSET}
add_pdn_connect -grid core -layers {{{GRID_LAYERS[0]} {GRID_LAYERS[1]}}}
""")
    # Settings for the project's own flow stages
    dont_use = stock_dont_use(os.path.join(stock, "config.mk")) + DONT_USE_EXTRA
    write(os.path.join(out, "settings.tcl"), f"""\
set platform_tech_lef      {out}/lef/sg13g2_tech.lef
set platform_cell_lef      {out}/lef/sg13g2_stdcell.lef
set platform_site          CoreSite
set platform_dont_use      {{{" ".join(dont_use)}}}
set platform_cts_buffers   {{{" ".join(CTS_BUF_LIST)}}}
set platform_cts_root      {CTS_ROOT_BUF}
set platform_cts_cluster   {CTS_CLUSTER_SIZE}
set platform_hold_buffers  {{{" ".join(HOLD_BUF_CELLS)}}}
set platform_fill_cells    {{{" ".join(FILL_CELLS)}}}
set platform_tie_high      {{sg13g2_tiehi L_HI}}
set platform_tie_low       {{sg13g2_tielo L_LO}}
set platform_signal_layers {{{" ".join(SIGNAL_LAYERS)}}}
set platform_grid_layers   {{{" ".join(GRID_LAYERS)}}}
set platform_tracks        {out}/make_tracks.tcl
set platform_fastroute     {out}/fastroute.tcl
set platform_rc            {out}/setRC.tcl
set platform_rc_spread     {{{" ".join(f"{corner} {scale}" for corner, scale in RC_SPREAD)}}}
set platform_pdn           {out}/pdn.tcl
""")
    print(f"make_platform: {out}")


if __name__ == "__main__":
    main()

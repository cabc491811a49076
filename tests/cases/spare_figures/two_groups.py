import sys

# A small layout with two spare groups, written as DEF to standard output:
# 80 rows of 800 sites, one register-file macro turned to face east, a soft
# placement blockage, block pins on the west, south and east edges, and a few
# logic cells with a unit clock gate and a gate that is not a unit gate.
# Every spare figure holds on it with two groups.

GROUP = [
    ("tielo_1", "TIELOx1", 162),
    ("tiehi_1", "TIEHIx1", 162),
    ("inv2_1", "INVx2", 216),
    ("inv2_2", "INVx2", 216),
    ("buf4_1", "BUFx4", 378),
    ("nand2_1", "NAND2x1", 324),
    ("nand2_2", "NAND2x1", 324),
    ("nor2_1", "NOR2x1", 324),
    ("nor2_2", "NOR2x1", 324),
    ("and2_1", "AND2x2", 324),
    ("or2_1", "OR2x2", 324),
    ("xor2_1", "XOR2x1", 648),
    ("aoi21_1", "AOI21x1", 432),
    ("oai21_1", "OAI21x1", 432),
    ("ao22_1", "AO22x1", 486),
    ("sdfh_1", "SDFHx1", 1350),
]
INPUTS = {
    "INVx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AND2x2": ["A", "B"],
    "OR2x2": ["A", "B"], "XOR2x1": ["A", "B"], "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"],
    "AO22x1": ["A1", "A2", "B1", "B2"], "SDFHx1": ["D", "SE", "SI"],
}
ROW_START = 1080
ROW_HEIGHT = 270
SITE = 54
ROWS = 80
SITES = 800

# the macro and its 2 um halo; rows below the halo's top stop at its west side
MACRO = (36000, 1104)
HALO_TOP = 1104 + 16800 + 2000
HALO_WEST = 36000 - 2000

# two groups, each one run of 119 sites: name, first site's x, row
GROUPS = [("r0_c0", 8100, 30), ("b0_c0", 25380, 50)]

lines = []
out = lines.append
out("VERSION 5.8 ;")
out('DIVIDERCHAR "/" ;')
out('BUSBITCHARS "[]" ;')
out("DESIGN spare_case ;")
out("UNITS DISTANCE MICRONS 1000 ;")
out("DIEAREA ( 0 0 ) ( 45360 23760 ) ;")
for row in range(ROWS):
    y = ROW_START + row * ROW_HEIGHT
    orient = "N" if row % 2 == 0 else "FS"
    sites = SITES if y >= HALO_TOP else (HALO_WEST - ROW_START) // SITE
    out(f"ROW ROW_{row}_1 asap7sc7p5t {ROW_START} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")

components = [
    f"- u_rf fakeregfile_32x46 + FIXED ( {MACRO[0]} {MACRO[1]} ) FN",
    "- tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N",
    "- fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1296 1080 ) N",
    "- clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 10044 1080 ) N",
    "- u_unit_gate_demo.u_cell ICGx1_ASAP7_75t_L + PLACED ( 16200 9180 ) N",
    "- u_seq.u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 19980 9180 ) N",
    "- u_logic_flop SDFHx1_ASAP7_75t_L + PLACED ( 16200 9720 ) N",
    "- u_seq.state SDFHx1_ASAP7_75t_L + PLACED ( 19980 9720 ) N",
    "- u_logic_inv INVx1_ASAP7_75t_L + PLACED ( 22032 12420 ) N",
]
nets = [
    "- clk ( PIN clk ) ( clkbuf_0 A )",
    "- clk_root ( clkbuf_0 Y ) ( u_unit_gate_demo.u_cell CLK ) ( u_seq.u_gate.u_cell CLK )",
    "- vtx_valid ( PIN vtx_valid ) ( u_logic_inv A )",
    "- logic_n ( u_logic_inv Y ) ( u_logic_flop D ) ( u_seq.state D ) ( u_unit_gate_demo.u_cell ENA ) ( u_seq.u_gate.u_cell ENA )",
    "- res_valid ( u_logic_flop QN ) ( PIN res_valid )",
    "- seq_clock ( u_seq.u_gate.u_cell GCLK ) ( u_seq.state CLK )",
]
unit_clock = "- unit_clock ( u_unit_gate_demo.u_cell GCLK ) ( u_logic_flop CLK )"
for group, x, row in GROUPS:
    y = ROW_START + row * ROW_HEIGHT
    orient = "N" if row % 2 == 0 else "FS"
    tie = f"- spare_{group}_tie_low ( spare_{group}_tielo_1 L )"
    for kind, cell, width in GROUP:
        name = f"spare_{group}_{kind}"
        components.append(f"- {name} {cell}_ASAP7_75t_L + FIXED ( {x} {y} ) {orient}")
        tie += "".join(f" ( {name} {pin} )" for pin in INPUTS.get(cell, []))
        x += width
    nets.append(tie)
    unit_clock += f" ( spare_{group}_sdfh_1 CLK )"
nets.append(unit_clock)

out(f"COMPONENTS {len(components)} ;")
lines.extend(f"    {component} ;" for component in components)
out("END COMPONENTS")
pins = [
    "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -800 -11000 ) ( 800 11000 ) + FIXED ( 22680 11880 ) N",
    "- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 10044 42 ) N",
    "- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 45318 11880 ) N",
    "- vtx_valid + NET vtx_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 11880 ) N",
]
out(f"PINS {len(pins)} ;")
lines.extend(f"    {pin} ;" for pin in pins)
out("END PINS")
out("BLOCKAGES 1 ;")
out("    - PLACEMENT + SOFT RECT ( 20000 16000 ) ( 24000 20000 ) ;")
out("END BLOCKAGES")
out(f"NETS {len(nets)} ;")
lines.extend(f"    {net} + USE SIGNAL ;" for net in nets)
out("END NETS")
out("END DESIGN")
sys.stdout.write("\n".join(lines) + "\n")

import pathlib

# One lane macro at the south-west corner and a column of clock gates beside its keep-out
ROW = 270
SITE = 54
WIDTH = 240 * SITE
GATES = 116
# 136 rows hold the gates at 0.5 rows above the height of the 54% target; 137 rows and 134 rows
# lie 1.5 rows above and below it.
OUTLINES = {"fit": 136, "tall": 137, "short": 134}


def outline(rows):
    lines = [
        f"# Written by {pathlib.Path(__file__).name}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN erc_seq ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {WIDTH} {rows * ROW} ) ;",
        "",
    ]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orient} DO {WIDTH // SITE} BY 1 STEP {SITE} 0 ;")
    lines += ["", f"COMPONENTS {GATES + 1} ;", "    - lane fakeregfile_128x64 + FIXED ( 0 0 ) N ;"]
    for gate in range(GATES):
        orient = "FS" if gate % 2 else "N"
        lines.append(f"    - gate_{gate} ICGx4DC_ASAP7_75t_R + PLACED ( {174 * SITE} {gate * ROW} ) {orient} ;")
    lines += ["END COMPONENTS", "", "END DESIGN", ""]
    return "\n".join(lines)


for name, rows in OUTLINES.items():
    path = pathlib.Path(__file__).with_name(f"layout_check_outline_{name}.def")
    path.write_text(outline(rows))

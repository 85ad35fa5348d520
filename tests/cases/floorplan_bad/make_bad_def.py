#!/usr/bin/env python3
"""Writes bad.def: a small bank layout with one fault of each kind that the floorplan check looks for."""

# A macro turned R90, a cell in the keep-out, a plain flop, a chain that
# stops after two flops, a pin on the wrong edge and a supply pin and strap
# on M7.
macros = [("u_undo_ram.u_macro", "fakeregfile_64x64", 6080, 19248, "FS"),
          ("g_pair[0].u_ram_low.u_macro", "fakeregfile_128x64", 14440, 13632, "E")]
for pair in range(4):
    for half, orient, x in (("low", "S", 14440 + pair * 21720), ("high", "FS", 27800 + pair * 21720)):
        if pair == 0 and half == "low":
            continue
        macros.append((f"g_pair[{pair}].u_ram_{half}.u_macro", "fakeregfile_128x64", x, 13632, orient))
components = [f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in macros]
components += ["- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;",
               "- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;",
               "- flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;",
               "- intruder INVx1_ASAP7_75t_L + PLACED ( 50000 20000 ) N ;"]
pin = "+ DIRECTION {} + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( {} 48282 ) S ;"
pins = ["- op_valid + NET op_valid " + pin.format("INPUT", 30000),
        "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER "
        "+ LAYER M7 ( -100 -100 ) ( 100 100 ) + FIXED ( 50000 24000 ) N ;"]
for chain in range(4):
    pins.append(f"- scan_in[{chain}] + NET scan_in[{chain}] " + pin.format("INPUT", 10000 + chain * 1000))
    pins.append(f"- scan_out[{chain}] + NET scan_out[{chain}] " + pin.format("OUTPUT", 60000 + chain * 1000))
nets = ["- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;",
        "- chain_ab ( flop_a QN ) ( flop_b SI ) ;",
        "- scan_out[0] ( PIN scan_out[0] ) ;"]
lines = ["# Written by make_bad_def.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
         "DESIGN bpe_bank ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 102438 48330 ) ;",
         f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
         f"PINS {len(pins)} ;", *pins, "END PINS",
         "SPECIALNETS 1 ;",
         "- VDD ( * VDD ) + ROUTED M7 320 + SHAPE STRIPE ( 50000 0 ) ( 50000 48330 ) + USE POWER ;",
         "END SPECIALNETS",
         f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
with open("bad.def", "w") as out:
    out.write("\n".join(lines))

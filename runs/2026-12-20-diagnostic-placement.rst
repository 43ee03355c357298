Placement of the four-decoder diagnostic
========================================

Placement-only run of the diagnostic netlist, seed 1
(``nextpnr-ecp5 ... --placer static --seed 1 --no-route --write``), drawn with
``tools/placement_png.py``. Each placed cell is coloured by its top-level
instance, and the I/O banks are shown on the edges. The four decoders split
into a top-left and a bottom-left region, with the bridges at the top centre,
which is why the worst ``dec_clk`` path runs from tile (54,63) to (52,19).
The SRAM A controller sits by banks 6 and 7 on the left and SRAM B by banks 1
and 2, as the floorplan note expects, while the wavelet and merge fill the
upper right.

The picture itself was replaced by the placement of the full design, to keep
one picture in the records (``2026-12-20-full-pnr-placement.png``).

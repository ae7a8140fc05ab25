Layout pictures
===============

The pictures are generated. ``make engine_pictures`` and ``make
top_pictures`` drew ``engine_*.png`` from the layout of engine-r7 (scripts
at a949d91) and ``top_*.png`` from top-r20 (scripts at 832ab64, the clean
clone of release 1.1), and the flow's picture scripts
(``flow/esc_engine/picture.tcl``, ``flow/powassan_esc/picture.tcl``, the
commands of ``make engine_pictures GRADE=1100`` and ``make top_pictures
GRADE=1100``) drew ``engine_1100_*.png`` and ``top_1100_*.png`` from the
1.1 GHz grade's layouts, engine-f1 and top-f11 (scripts at 3f38851).
ImageMagick reduced each to 800 pixels wide and 64 colours (``convert FILE
-resize 800x -colors 64 OUT``).

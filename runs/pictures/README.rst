Layout pictures
===============

The pictures are generated. ``make engine_pictures`` drew ``engine_*.png``
from the layout of engine-r7 (scripts at a949d91), and the commands of
``make engine_pictures GRADE=1100`` drew ``engine_1100_*.png`` from
engine-f1 (scripts at 3f38851); these engines are those of releases 1.1
and 1.1.1. The top's picture script (``flow/powassan_esc/picture.tcl``, run
as ``make top_pictures`` runs it, by OpenROAD on the placed and final DEF)
drew ``top_*.png`` from top-r24 and ``top_1100_*.png`` from top-f15
(scripts at fabb048). The clean clone of release 1.1.1 rebuilt these DEFs
byte for byte (``runs/release_1_1_1.rst``). ImageMagick reduced each to 800
pixels wide and 64 colours (``convert FILE -resize 800x -colors 64 OUT``).

Layout pictures
===============

The pictures are generated. In the clean clone of ``make signoff`` at
f8d2484, ``make engine_pictures`` and ``make top_pictures`` drew
``engine_*.png`` and ``top_*.png`` from engine-r8 and top-r25, and the same
rules with ``GRADE=1100`` drew ``engine_1100_*.png`` and ``top_1100_*.png``
from engine-f2 and top-f16 (``runs/ring_budgets.rst``). ImageMagick reduced each to 800
pixels wide and 64 colours (``convert FILE -resize 800x -colors 64 OUT``).

Layout pictures
===============

The pictures are generated. ``make engine_pictures`` and ``make
top_pictures`` drew them from the layouts of engine-r7 and top-r10 (scripts
at a949d91), and ImageMagick reduced each to 800 pixels wide and 64 colours
(``convert FILE -resize 800x -colors 64 OUT``).

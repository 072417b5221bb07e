Pictures
========

The pictures here are generated files. ``scripts/picture.tcl`` (``make picture LEVEL=...``, or the same
script on the final DEF) draws each layout, and ImageMagick reduces it for the repository with
``convert IN.png -resize 640x -colors 64 OUT.png``.

- ``rxb_bank_route.png``: the routed partition, from the final database of the run recorded in
  ``runs/2026-12-20-bank-signoff.rst``.
- ``rxb_top_final.png``: the routed top, from the final DEF of run 31c (``runs/2026-12-23-port-synthesis.rst``,
  built on commit ``154bf17``), reduced to 420 pixels wide.

Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
figures at SS in ``func``; hold is at FF. A dash means that the stage was not
reached. Records of the runs that decided something are beside this file.

.. table:: Runs

   ====  ========  ================  ===========  ==========  ====  ========  ===  ===========  ==========================
   run   commit    stage reached     WNS (ps)     TNS (ps)    hold  overflow  DRC  area (um2)   record
   ====  ========  ================  ===========  ==========  ====  ========  ===  ===========  ==========================
   r01   979f5fb   RTL and mutants   \-           \-          \-    \-        \-   \-           ``r01-yosys-part-select``
   r02   f752268   placement         -245.45      -31,068     \-    \-        \-   26,766       ``r02-first-placement``
   r03   f752268   placement         -0.85        -0.85       \-    \-        \-   26,771       ``r02-first-placement``
   ====  ========  ================  ===========  ==========  ====  ========  ===  ===========  ==========================

Run r02 is placement without setup repair, and r03 the same with it. The
layout picture ``layout.png`` is the placed database of r03, drawn by
``make picture`` (``scripts/layout_png.py``).

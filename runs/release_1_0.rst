Release 1.0
===========

In the clean clone where ``make signoff`` had built engine-r7 and top-r10 at
a949d91 and recorded their figures, the checkout was brought to 0b26468,
which adds those figures (``runs/signoff.csv``), documents, run records and
the engine's floorplan stamp, and changes no RTL, constraint, layout script
or setting. On that build, ``signoff run --release`` ran every check of each
level under the release bars, with nothing pending:

::

    $ signoff run signoff/esc_engine.toml --release -j 5
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS esc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/powassan_esc.toml --release -j 8
    SIGNOFF PASS powassan_esc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's run took 36 minutes and the top's 43, side by side. The
release runs judged the same layouts as the runs of
``signoff_engine_r7.rst`` and ``signoff_top_r10.rst``, whose figures they
held to the record within its tolerance. A layout rebuilt at 0b26468 was not
run: the only file that its build reads and that changed is the list of
inputs that stamps the engine's floorplan stage.

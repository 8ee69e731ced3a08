ECO 1
=====

ECO 1 makes the reserved channels 0, 1, 23 to 25, 77 and 78 illegal and sets ``ID`` to
0x52545402. It was made as a metal-only change on the spare cells of the base's final database
and signed off as ``rtt_engine_eco1``. The base now carries the change in its RTL, model,
testbench and cases, and is laid out with it, so nothing here is part of the build or of CI.

The patches and scripts in this folder run at commit ``89a098f``, where ``make eco1`` builds the
ECO from the base's final database and ``make signoff`` signs off both configurations. The
make rules are collected in ``eco1.mk`` and the sign-off configuration in
``rtt_engine_eco1.toml``, as they stood there in ``scripts/eco.mk``, the ``Makefile`` and
``signoff/``. The steps of a later metal-only ECO are in the integration notes.

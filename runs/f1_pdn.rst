============================
F1: power grid step ran away
============================

F1 ran the floorplan scripts on the RTL of that time, in which the normalizer
and the vector file were not yet written. The power grid step did not end::

    [INFO PDN-0001] Inserting grid: core

It printed that line a second time, ran 37 minutes and reached 38 GB of
memory before it was stopped. The generated grid script ended with
``pdngen``, and the flow's own grid script calls ``pdngen`` again after it
sources the project's script. The grid alone builds in 1 to 2 s.

The floorplan generator no longer writes ``pdngen``. The same run also showed
that the detailed placer treats the partial blockages beside the SRAM pins as
hard::

    [WARNING DPL-0004] Placed in rows check failed (1390)
    [ERROR DPL-0033] detailed placement checks failed

Those blockages only steer the global placer, so the hook after global
placement now removes them.

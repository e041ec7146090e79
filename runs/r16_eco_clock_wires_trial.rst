r16: ECO trial that keeps the clock wires (stopped)
===================================================

The ECO stage removes and routes every signal wire again, clock nets included, because the router
could not finish part of a routed database (DRT-1010). That moved one register's clock by about 65 ps
in r09, so the ECO repairs hold with 100 ps of margin, which took 365 hold cells in r12. Run r16 tried
the ECO on r12's routed database with three changes to ``flow/eco.tcl`` and ``flow/eco.mk`` of commit
``58c5154``, in a scratch checkout that was not committed:

- every instance that the repair did not add or resize was set ``LOCKED`` around
  ``detailed_placement``, so that only new and resized cells were legalized;
- clock nets kept their wires (1,861 of 1,869), unless a cell on them had moved or been resized, or
  the net reached a memory or a port, and every other signal wire was removed as before;
- the hold margin was lowered from 100 ps to 50 ps.

Hold repair then needed about 100 buffers instead of 365. The detailed route did not converge, and
the run was stopped after its third iteration::

    [INFO FLW-0930] Clock nets kept with their wires: 1861
    [INFO DRT-0199]   Number of violations = 29672.
    [INFO DRT-0199]   Number of violations = 20399.
    [INFO DRT-0199]   Number of violations = 20262.
    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing      726   1716    123     45      4
    Min Area             0   8048   1315    107      0
    Short                0   2520   4362   1022    274

The full reroute of r12's ECO had 10,415 and then 2,304 violations in its first two iterations and
ended clean. The Min Area markers on Metal2 did not fall between iterations (7,916, then 8,048), and
they point to the cause that run r08 met: the ECO extracts the routed database before the repair,
and extraction drops the router's patches from the wires, so every kept clock wire would have lost
its Min Area patches. This was not confirmed on the markers themselves, and the cause of the shorts
was not traced.

The next attempt would extract in a session of its own and hand the ECO only the SPEF, so that the
database that the router resumes from keeps its patches. It has not been run. The ECO of the flow is
unchanged, and the weakness stays in the pending list.

r11: the ECO with slew margin (partial)
=======================================

Run r11 took r09's routed database, before the ECO, through the ECO stage of commit ``f7fb1c0``, which
repairs slew and capacitance with 10% margin, and then through the final stage and the GDS. Only the
sign-off checks that the change could move were run on it (``--only electrical,slack,antenna``), because
the session had no time for a whole run.

.. image:: r11_layout.png
   :width: 480

From the ECO's log and the partial run::

    ECO before: setup 0.126 ns (TNS 0.000), hold -0.054 ns (TNS -0.679)
    ECO after: setup 0.186 ns (TNS 0.000), hold 0.085 ns (TNS 0.000)
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_preload/u_macro/A_DIN[24] 0.6151 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed

The margin cleared the pin that the ECO itself saw over the limit before routing (``A_DIN[25]``), but
``A_DIN[24]`` still ends 20 ps over it as routed, against 29 ps in r10. Its net runs from the
``sg13g2_buf_1`` input buffer of an AHB data bit at the north edge to the preload memory's input, and
the reroute moves its slew by a few percent each time. This is the second attempt on this class. The
next one is to treat the memory inputs as the memory outputs are treated in placement, with a buffer of
their own beside the pins, so that no long wire ends on a memory pin. It has not been written yet.

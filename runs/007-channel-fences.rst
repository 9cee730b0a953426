007: Channel fences
===================

The check of the SRAMs' pin registers showed 280 of 600 register and macro pairs outside the macro's channel, address registers up to 374 um along the strip towards their fan-in. Each line's registers were then fenced into the channel under its two macros.

.. code-block:: none

           0 |   0.9915 |  7.268239e+05 |   +0.00% |  9.39e-16 |  (band)
           0 |   0.2545 |  7.268239e+05 |   +0.00% |  4.07e-14 |  (channel_l0)
   [INFO GPL-0101]    Iter: 1, overflow: 0.516, keep resizer changes at: 1, HPWL: 726823870
   [CRITICAL RSZ-2008] buffering pin _135068_/X: wire step options empty

Diagnosis
---------

The placer reports the plain mean of its regions' overflows. Four nearly empty channels pulled that mean to 0.52 at the first iteration, below the point where timing-driven repair starts, so repair ran while every cell was still at the centre and failed on the 4,663-pin reset net.

Fix
---

No fences for the channels. After global placement each register at an SRAM pin that lies outside the channel of the macros it serves is moved into it, 30 um and four rows inside its edges, and repair and legalization follow (run 008).

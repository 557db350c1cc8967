Run 006: port buffers
=====================

Sign-off's electrical check on a routed layout found one port, ``prm_data[111]``, that reached logic with no buffer at the port. The placement step puts a buffer on every port, but a later timing repair folded this one into the logic behind it, because that gained time on the path.

Fix
---

Right after the repair at placement, every switching port's buffer is put under dont_touch, so that no later repair can fold or remove it. A port that has already lost its buffer gets a new one first. The clock ports keep their trees. In run 007 the step keeps 454 buffers, which is the 471 ports less the two clocks and the 15 input bits that no register reads, and 8 of them are new.

============================================= ========= =========
Check                                         Run 006   Run 007
============================================= ========= =========
ports that reach logic with no buffer         1         0
port buffers under dont_touch                 0         454
============================================= ========= =========

The line from ``build/logs/place.log``, and sign-off's electrical check on the final DEF of run 007 (``build/signoff/dds/report.json``)::

    port_buffers: 454 port buffers kept, 8 of them added
    port_buffers | 0 ports meet logic with no buffer or pad between

Not checked
-----------

Which repair folded the buffer was not recorded. Because the port buffers can no longer be sized, the port paths rest on the sizes that the first repair left. The worst setup path of run 007 at sign-off runs from ``out_ready`` through its buffer and meets with 5.8 ps. The row for this fault still stands in the sign-off pending list, since the whole sign-off run that would clear it has not been made.

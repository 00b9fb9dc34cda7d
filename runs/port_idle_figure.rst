Port idle between frames
========================

The interface specification's row "Port idle between frames" (section Latency and throughput)
gave 2 idle cycles from ``eg_eof`` to the next ``eg_sof``, or 1 when the next descriptor comes from
the write path. That holds only after a frame of an even number of egress words. After an odd
number, one more idle cycle shows. The row now gives both cases. The RTL is unchanged
(``4546dfc``, release 4.1's), and no layout or sign-off run was needed.

Cause
-----

A port's read engine returns to idle on the grant of a frame's last bank word, and the next
frame's first grant follows a fixed number of cycles later. When the last 128-bit bank word holds
only one egress word, the output register sends ``eg_eof`` with the lower half instead of one cycle
later with the upper half, so the gap before the next ``eg_sof`` grows by one cycle. A frame whose
descriptor is taken from the write path, which keeps publishing the newest frame written into the
partition until the next one starts, skips the descriptor read and starts one cycle sooner.

Run
---

The testbench was built by the simulator with a bind monitor over ``eg_valid``, ``eg_sof`` and
``eg_eof`` that counts each port's egress words per frame and the idle cycles before its next
``eg_sof``. A stimulus of its own sent 40 rounds to an alias group that names port 8 alone, with the
port's MAC offering 64 buffers and returning each at once: a frame of 68 bus words (``in_words`` 1
on the last), a frame of one bus word, and then frames of 1 to 40 bus words up to 160 bus words in
the round. Neither the monitor nor the stimulus is kept in the repository, so these counts do not
rebuild from committed files. The bench's checks passed in every run. Gaps of 7 cycles or more are
round boundaries and frames that the port caught up with while they were being written::

    seed 1, 1.0 ns:   GAPS after even: 0:0 1:27 2:123 3:0 4:0 5:0 6:0 7+:14
                      GAPS after odd : 0:0 1:0 2:13 3:216 4:0 5:0 6:0 7+:25
    seed 1, 0.909 ns: the same counts
    seeds 2 to 5, 1.0 ns: after even 1 or 2 cycles, after odd 2 or 3 cycles, in every gap under 7

The same monitor over the bench's own ``latency``, ``long``, ``random``, ``framing``, ``credits``,
``storm``, ``disable`` and ``tables`` runs (seed 1, 1.0 ns) found no gap of less than 1 cycle after
an even frame or of less than 2 after an odd one.

=======================================  ===================  =============================
Figure                                   Row before           Row now, and the probe
=======================================  ===================  =============================
After an even number of egress words     2, or 1 from the     2, or 1 from the write path
                                         write path
After an odd number of egress words      2, or 1 from the     3, or 2 from the write path
                                         write path
=======================================  ===================  =============================

Not checked
-----------

- The monitor did not tell which gaps took their descriptor from the write path. The counts of 1
  and 2 cycles are read as those gaps, by the cause above.
- No testbench check holds the row. The row binds no other figure, because even 3 idle cycles are
  fewer than the delimiters and minimum inter-frame gap that the line adds to every frame (at
  least 32 bytes, four 64-bit words), so a port still keeps up with its line.
- Gate-level simulation was not run for this figure.

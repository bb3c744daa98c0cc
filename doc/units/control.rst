Frame control is split into five modules. ``lg_west_port`` receives beats and
writes features into the current bank, ``lg_frame_ctrl`` owns the bank roles
and the fixed schedule and assembles the transform, ``lg_east_port`` sends it,
``lg_regs`` holds the registers and the configuration snapshot, and
``lg_apb_bridge`` carries APB transfers into the ``core_clk`` domain. The top
level, ``lucerne_gme``, routes every SRAM port to its user of the moment. What
these modules show at the ports and registers is specified in the interface
specification; this section covers how they do it.

West port
---------

The west port is a three-stage pipeline. The input registers capture the port
at every accepted beat and sit beside the port, because the inputs arrive 337
ps into the cycle. The next stage classifies the beat against the frame state
(open flag and a 9-bit feature count) and loads the bank write register with
the write enable, the feature index and the descriptor and coordinate words.
The register drives the write port of both banks of the current pair, so a
feature accepted at edge n is written into the SRAM at edge n + 2.

``desc_ready`` comes from a flip-flop ANDed with the inverted core reset. The
flip-flop clears at the edge that accepts an end beat, which takes the raw port
inputs ``desc_valid`` and ``desc_eof`` through two gate levels, and sets again
one edge after the east port reports the fourth transform beat. The report is
registered in the east port, because the two ports are at opposite ends of the
block.

The end beat is seen by the frame controller in cycle 0 from the input
registers. The last feature of the frame is at most one beat earlier, so its
bank write happens at edge 1, one edge before the Hamming array can first read
the bank.

Schedule
--------

``lg_frame_ctrl`` starts a 16-bit timer at edge 1 of a frame. In cycle k of
the frame the timer holds k, and it stops after cycle 65,535. Every event
below is a flip-flop set from a comparison of the timer with a constant, so it
is high for exactly one cycle.

.. list-table:: Events of a frame (LANES = 6)
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - ``match_start`` to the Hamming array and the match writer; configuration
       snapshot, ``FRAME_COUNT`` and ``FEATURES`` updated; current count
       latched
   * - 1 + match_slot = 11,265
     - ``gen_start``; bank roles swap, previous count := current count;
       Hamming array and match writer must be idle
   * - 11,265 + 4,352 = 15,617
     - ``score_start``; generator must be idle
   * - 15,617 + 5,120 = 20,737
     - ``refit_start``; scorer must be idle
   * - 20,737 + 12,800 = 33,537
     - refit must be idle
   * - 65,532
     - hypothesis RAM read at the winner's index
   * - 65,534
     - hypothesis word registered; transform assembled; results loaded into
       the registers at the edge that ends the cycle
   * - 65,535
     - east port loads beat 0, presented after edge 65,536

A unit that is still busy in the cycle that a check falls on sets ``OVERRUN``
and fires an assertion in simulation. The schedule is not changed by it.
Because ``match_slot`` depends on LANES, a generate-time check stops
elaboration if the refit slot would end after cycle 65,532.

Bank roles and memory access
----------------------------

The register ``current_bank`` selects the pair that receives the next frame.
It is 0 after a core reset and toggles at edge 11,265 (at LANES = 6) of every
frame, so the bank just matched as queries becomes the previous bank. The
previous count is 0 after a core reset, which makes the first frame give no
matches.

Every SRAM has its ``ce`` high only in a cycle in which one of its users
requests an access. The schedule leaves one user a memory at a time, so the
address is a plain AND-OR of the requests.

.. list-table::
   :header-rows: 1

   * - memory
     - users
     - selection
   * - descriptor bank, current role
     - west port write (receiving), Hamming array query read (matching)
     - write enable from the bank write register; address from the query read
       when it is requested, else the write address
   * - descriptor bank, previous role
     - Hamming array reference read
     - reference address
   * - coordinate bank, current role
     - west port write, match writer query coordinate read
     - as for the descriptor bank
   * - coordinate bank, previous role
     - match writer reference coordinate read
     - reference coordinate address
   * - match RAM
     - match writer (matching), generator, scorer, refit (their slots)
     - AND-OR of the four requests
   * - hypothesis RAM
     - generator write, scorer read, frame controller read (cycle 65,532)
     - AND-OR of the three requests

The Hamming array's ``query_word`` and ``ref_word`` and the match writer's
coordinate words are selected from the two banks by ``current_bank``. The
select is a register that is constant during matching, so the multiplexer
adds one gate level to the SRAM output path and nothing to the select path.

Transform assembly
------------------

The hypothesis word read at cycle 65,532 is registered before it enters the
assembly multiplexer (168 bits: the nine mantissas and the exponent). The
scorer and refit results are stable from the end of their slots until the next
frame starts. The transform is assembled by a three-way selection on the
scorer's degenerate flag and the refit's ``solved`` output.

.. list-table::
   :header-rows: 1

   * - condition
     - mantissas
     - exponent
     - status
     - inlier count
   * - ``winner_degenerate``
     - :math:`2^{22}` in fields 0, 4 and 8, 0 elsewhere
     - -22 (0xEA)
     - 2
     - 0
   * - not degenerate, ``solved`` = 0
     - hypothesis mantissa :math:`m_k` shifted left by 6
     - hypothesis exponent minus 6
     - 1
     - scorer's count
   * - not degenerate, ``solved`` = 1
     - ``h_mant``
     - ``h_exp``
     - 0
     - scorer's count

The frame number comes from the snapshot, which copies ``FRAME_COUNT`` at edge
1 before it increments.

East port
---------

``lg_east_port`` holds a beat index, the valid and last flags and a 64-bit data
register, all driven straight to the port. At the load event it presents
bits 63 to 0 of the transform register in ``lg_regs``. Each accepted beat loads
the next 64 bits at the same edge, so the port runs at one beat a cycle while
``xfm_ready`` stays high. ``xfm_ready`` reaches only the enable of the data
register's clock gate and the valid and last flags. The fourth accepted beat
clears ``xfm_valid`` and sends a registered ``done`` to the west port and the
frame controller.

Registers and snapshot
----------------------

``lg_regs`` holds the six configuration registers, the sticky flags, the counts
and the last transform, and decodes the register map for the bridge. The
snapshot copies the configuration and ``FRAME_COUNT`` at edge 1 of a frame and
drives the units for the whole frame. The snapshot has no reset, because every
frame loads it before any unit starts. The last-transform register (256 bits)
resets to 0 so that software reads a defined value before the first frame. It
also feeds the east port, so the block holds the transform once.

APB bridge
----------

``lg_apb_bridge`` has an ``apb_clk`` half and a ``core_clk`` half joined by a
four-phase handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``req``
     - ``apb_clk`` flip-flop
     - ``core_clk``
     - 3-flop synchronizer
   * - address, write data, strobes, direction
     - ``apb_clk`` flip-flops, loaded when ``req`` rises
     - ``core_clk`` register file
     - held stable while ``req`` is high
   * - ``ack``
     - ``core_clk`` flip-flop
     - ``apb_clk``
     - 2-flop synchronizer
   * - read data, error
     - ``core_clk`` flip-flops, loaded with the access
     - ``apb_clk`` response registers
     - held stable while ``ack`` is high

On the APB side an idle bridge raises ``req`` for a selected transfer once the
synchronized ``ack`` is low. When the synchronized ``ack`` rises it loads the
response registers from the held read data and error, drops ``req`` and
raises ``PREADY`` for one cycle. On the core side the access is performed in
the cycle in which the synchronized ``req`` is high, ``ack`` is low and the
side is armed, and ``ack`` rises at the same edge. ``ack`` falls once the
synchronized ``req`` is low.

The core side is disarmed by the core reset and armed again by the first cycle
in which it sees the synchronized ``req`` low. A request that was pending when
the core reset asserted, or whose stale value is still in the synchronizer
when the core leaves reset, is therefore never performed. The core reset
reaches the APB side through its own reset synchronizer in ``apb_clk``. While
it is asserted the APB side answers a new transfer in its first access cycle
with ``PSLVERR``, and a transfer waiting for ``ack`` is answered the same way
with ``req`` dropped. Because that synchronizer asserts asynchronously, even a
reset pulse shorter than an ``apb_clk`` period is seen. Because it releases two
``apb_clk`` edges after the pin, which is after the core side has armed itself
while the ``apb_clk`` period is at least two ``core_clk`` periods, the first
request after the reset always finds the core ready. With a faster
``apb_clk``, that request waits until the core has left its reset and armed
itself.

The APB reset clears only ``req`` and the response flags. The core side sees
``req`` fall and drops ``ack``, and the APB side starts no new request until it
sees ``ack`` low.

The held buses are asynchronous crossings qualified by the handshake. They are
constrained by a maximum delay of one ``core_clk`` period, so that the held
value settles before the synchronized handshake can select it, and are not
timed as synchronous paths.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_west_port.u_input_gate``
     - input registers (290 bits)
     - accepted beat
   * - ``u_west_port.u_write_gate``
     - bank write data and address (296 bits)
     - feature to be stored
   * - ``u_east_port.u_data_gate``
     - output data (64 bits)
     - load or accepted beat
   * - ``u_frame_ctrl.u_hyp_gate``
     - registered hypothesis word (168 bits)
     - cycle 65,533
   * - ``u_regs.u_config_gate``
     - configuration registers (89 bits)
     - register write, or core reset
   * - ``u_regs.u_snap_gate``
     - snapshot (105 bits)
     - end beat
   * - ``u_regs.u_transform_gate``
     - last transform and results (283 bits)
     - result load, or core reset

The gates of registers with a reset have the reset ORed into their enable. The
flags, counts, timer and handshake registers are few and run on the ungated
clock. With no frame in process only they, the bridge and the synchronizers see
clock edges.

Resets
------

Only control registers have a reset: the frame state, the timer and its event
flip-flops, the bank role and counts, the port handshake flags, the registers
visible over APB and the bridge's handshake flags. Data registers (input
registers, bank write data, hypothesis word, snapshot, east data, held APB
buses) have none. ``desc_ready``, ``xfm_valid`` and ``apb_pready`` are gated by
the synchronized reset of their domain, so they fall with the pin.

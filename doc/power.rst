Rajshahi-IM2C power and clock gating
====================================

The block's power is judged at TT by the sign-off power check, on the workload run of the sign-off bench with the
parasitics of the routed layout. The workload streams for 213.7 us and runs two tap updates back to back, so an
update is running for most of it. A radio runs an update now and then and streams the rest of the time, so the
streaming-only figure is measured as well, on the last 15.2 us of the same run (198,500 to 213,719 ns), after the
second update's taps are in and the solver is idle. The chip carries four blocks and its radio unit's thermal budget
limits them, which is why release 1.1 sets a power target of 58.0 mW on the workload (72.83 mW in release 1.0).

Where the power went in release 1.0
-----------------------------------

Release 1.0 drew 72.83 mW on the workload (its release run, power check at TT). The rows add up to the total, and
the leakage of 1.11 mW is part of them:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - part
     - mW
   * - eight macros, the fixed 2.5 mW each that the limits add for the IR analysis
     - 20.00
   * - eight macros, their Liberty view, nearly all of it the ``clk`` pin's internal energy, charged on every edge whatever ``ce_in`` is
     - 22.56
   * - registers (10,758: ``u_array`` 4,417, ``u_solver`` 2,050, ``u_taps`` 1,160, ``u_snapshot`` 1,076)
     - 13.89
   * - combinational cells
     - 11.10
   * - clock tree buffers
     - 5.28

Only the active tap bank had a clock gate, and every macro clock ran in every cycle. The six snapshot macros were
read in every cycle of an accumulation pass, although only the reads in background slots (1.069 of every 4.069
cycles, Rajshahi-IM2C solver arithmetic and schedule, section Schedule) were kept. Between updates the solver, the
background half of the array, the snapshot unit, the shadow taps, the register file and all eight macro clocks
still toggled, and the streaming-only window drew 73.50 mW, more than the workload's average.

The power by unit and kind of both releases is in the generated table below (Power by unit). The flat netlist
gives every combinational cell a name of synthesis or of repair, so combinational power stands on the top level
and only registers, macros and gates are split by unit.

Clock gates
-----------

Every gate is an instance of the ``clock_gate`` wrapper, an ICG cell whose test enable is ``scan_en`` (it was
``scan_mode`` in release 1.1, and ECO 1 moved it in release 1.2). A gate opens a clock for the next cycle when its enable is
high before the rising edge. The rule for each bank is that its gate opens in every cycle in which one of its
registers or its macro must change or be read. Most gates take exactly the load condition that the registers
already had, and the registers keep that condition as their own enable, so the bank behaves alike with the gate open
or closed. Where a gate's enable is wider than the load
condition, or where the registers have no enable of their own, the table says why that is safe.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - bank and gate
     - enable, and when it opens
     - why every change is covered
   * - eight macros, ``u_*.u_clock_gate`` in ``sram_256x64``
     - ``ce``, the registered chip enable: a cycle with a read or a write of that macro
     - a macro reads or writes only on an edge with ``ce_in`` high, and its read data is taken only in the cycle after a read
   * - operand registers of each array unit (``u_operand_gate``)
     - ``op_valid``: the three reserved slots of each strobe and every background issue
     - the registers load only on ``op_valid`` and keep that enable
   * - multiplier stages 1 to 3 of each unit (``u_stage_1_gate`` to ``u_stage_3_gate``)
     - ``valid_0``, ``valid_1``, ``valid_2``: a valid operation in the stage before
     - a stage's inputs change only after a valid operation entered the stage before, so a held register equals the value it would have computed again
   * - background accumulators (``u_bg_gate``)
     - ``valid_3`` and not ``stream_3``: a background product arrives
     - exactly their load condition
   * - streaming accumulators (``u_stream_gate``)
     - ``valid_3`` and ``stream_3``: a streaming product arrives
     - exactly their load condition
   * - regressor delay line (``u_array.u_delay_gate``)
     - reset, or ``base_valid`` once a strobe
     - exactly its load condition
   * - adder tree register (``u_array.u_tree_gate``)
     - the tree stage of each strobe
     - exactly its load condition
   * - solver, readout, factor engine and reciprocal square root (``u_solver_gate``)
     - reset, start, stop, not ``IDLE``, and 16 cycles after it returns to ``IDLE``
     - in ``IDLE`` the state machine holds, and the array's last product (5 cycles), the readout (3) and the ``u_mat`` port (2) settle within 8 cycles of the last state change. A stop resets the factor engine and the reciprocal square root, whose root would take 58 cycles
   * - solver operand registers (``u_solver.u_operand_gate``)
     - a kept snapshot read reaching the operand stage
     - exactly their load condition
   * - snapshot history (``u_history_gate``)
     - reset, or ``base_valid``
     - the history loads on ``base_valid``, and the three words before the first sample load on the first base word of a capture
   * - snapshot macro ports (``u_port_gate``)
     - a captured base word or receive word, or a snapshot read
     - exactly the loads of the addresses, the write data and the held even word
   * - snapshot read data (``u_read_gate``)
     - the cycle after a read of any snapshot macro
     - exactly their load condition
   * - shadow taps (``u_shadow_gate``)
     - reset, or a tap write by the solver or by software
     - exactly their load condition
   * - active taps (``u_active_gate``)
     - reset, or the copy at a swap
     - exactly their load condition
   * - register file transfer registers (``u_host_gate``)
     - reset, a transfer taken, and the next cycle, in which it is executed
     - the request fields load when a transfer is taken, the answer and the configuration when it is executed

The snapshot macros are read only in the cycles whose read is kept. The solver issues a read only when the slot
four cycles on is free (``grant_ahead[4]``), and that slot is the one that keeps it in the next cycle
(``grant_ahead[3]``). A read that is not kept happens only when a stop ends the pass. The solver's schedule is
unchanged, so the update takes 87,500 cycles as in release 1.0 (``FIGURE update_cycles`` of the workload run,
110,000 allowed).

Three rules of the gating are checked by assertions bound into the RTL in the bench runs of ``make invariants``
(Rajshahi-IM2C verification, Invariants): every gate passes exactly the edges that its enable opened, the solver's
clock stops only with its pipelines and macro ports at rest, and every snapshot read is kept unless a stop ends the
pass. Each was seen to fail on a copy of its unit that breaks it.

Banks without a gate
--------------------

2,035 registers have no gate, ``STATUS.done_seen`` among them. The streaming path (``u_tx_ingress``, ``u_builder``, ``u_read``, ``u_out``) loads in
most cycles: the TX input registers take the ports in every cycle, and the builder issues four products a sample.
The valid and control bits of each gated stage, the strobe history and the reset and crossing synchronizers must
run in every cycle, since they clear themselves or follow another clock. The scheduler is a small state machine,
the receive FIFO (264 bits) and the capture flops run on ``rx_fclk`` at a quarter of the core rate, and the bridge
(``hclk``) toggles only with transfers. Together they drew 2.5 mW in releases 1.0 and 1.1, most of it in registers
that load in most cycles, where a gate would save little.

The count of registers and macros behind each gate in the routed netlist of release 1.3 (Gates by bank):

.. include:: gates.rst

Clock tree
----------

Each gate is a sink of the register tree. From release 1.3 the tree is built for balance alone, so each gate's branch
reaches its registers at the latency of the free-running leaves, within a few ps at SS (Rajshahi-IM2C specification,
Clock tree, scan order and hold, and Clock gate branches of clk_core). The gate's enable then has the cycle less the
depth of the gate in the tree, which the timing repair covers. The macros' gates stand beside their clock pins. The
tree's skew and insertion over every sink, the macros' clock pins included, stand in the README's table and in the
integration notes (Clocks).

In ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 and every gate passes its clock, so every register
shifts in every cycle. In functional mode both are 0 and the gates follow their enables. In a scan capture, with
``scan_mode`` at 1 and ``scan_en`` at 0, the gates follow their enables as in functional mode, where the gates of
release 1.1 passed every edge.

Results
-------

By the sign-off power check at TT on the workload run and on its streaming-only window. Release 1.0: its release
run, and the window measured on that build. Release 1.1: run signoff-3, whose figures release 1.2 keeps within
0.02 mW. Release 1.3: run signoff-5. The rows add up to the total, leakage included:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - part, mW
     - workload, 1.0
     - workload, 1.1
     - workload, 1.3
     - streaming, 1.0
     - streaming, 1.1
     - streaming, 1.3
   * - macros, fixed 2.5 mW each
     - 20.00
     - 20.00
     - 20.00
     - 20.00
     - 20.00
     - 20.00
   * - macros, Liberty view
     - 22.56
     - 3.57
     - 3.56
     - 22.55
     - 1.03
     - 1.03
   * - registers and clock gates
     - 13.89
     - 10.20
     - 10.25
     - 14.41
     - 7.98
     - 8.06
   * - combinational cells
     - 11.10
     - 11.50
     - 11.69
     - 11.25
     - 11.93
     - 11.80
   * - clock tree buffers
     - 5.28
     - 4.73
     - 4.58
     - 5.28
     - 3.38
     - 3.29
   * - total
     - 72.83
     - 50.00
     - 50.09
     - 73.50
     - 44.32
     - 44.17

Release 1.1 met the 58.0 mW target with 8.0 mW to spare, and its streaming-only window fell by 29.2 mW (40%) against
release 1.0. Most of that saving is the macros' clocks: in a pass the snapshot macros run 1.069 cycles of every
4.069, and between updates no macro clock runs at all, so what is left of the macros' Liberty power in the streaming
window is mostly their leakage (1.04 mW for the eight). Release 1.3 holds the workload within its release target of
50.5 mW at 50.09 mW. Against release 1.1 on the workload, its clock tree draws 0.15 mW less and its
combinational cells 0.19 mW more, on another synthesized netlist (65,577 cells against 65,648) with 1,000 hold
buffers in place of 3,867.

For the four blocks of the chip this is 200.4 mW on the workload and 176.7 mW while streaming. The static IR
drop at the workload's power is 0.75% of the supply (5.2 mV), which leaves 2.25% of the
specification's 3% to the chip's own grid.

The compact derivative of release 1.4 draws 49.67 mW on the workload and 43.72 mW while streaming (its
recorded run ``compact-1``), with the same netlist in a smaller outline. Its static drop is 0.88% (6.2 mV).

The first table by unit below compares release 1.3's block with the compact derivative, both from the workload runs
of their sign-offs (release 1.3's release run and ``compact-1``). Each cell that synthesis or repair renamed counts in
the unit that the layout picture gives it, so most of the combinational power now stands in its unit. The second
table, made earlier, compares releases 1.0 and 1.1 with the renamed cells in the top level.

Power by unit
~~~~~~~~~~~~~

.. include:: power_units_compact.rst

.. include:: power_units.rst

.. 
   ==========================================================================
   r23_metal_eco.rst : overflow interrupt made in metal on release 1.4
   ==========================================================================

====================================================
R23 Metal-only change of the top, signed off
====================================================

Release 1.5 adds IRQ_STATUS.OVERFLOW and CTRL.IRQ_OVERFLOW_EN to the register
block, with revision 0x02 (specification, section 16), from spare cells in
metal alone on release 1.4's top. The base is release 1.4 rebuilt from its
commit, byte for byte equal to its manifest; the lane is release 1.4's. Both
levels were signed off at commit c6c9de6: the lane as built, the top with
``--record``. Both runs gave SIGNOFF PASS, and every own check passed and
rejected its bad inputs (runs/r23_signoff.txt).

1 RTL change
============

The change lies in the register block and the revision wrapper's value. Its
diff against release 1.4 is given below.

.. code-block:: diff

   diff --git a/rtl/mte_regs.v b/rtl/mte_regs.v
   index e9ec00f..b7cd101 100644
   --- a/rtl/mte_regs.v
   +++ b/rtl/mte_regs.v
   @@ -68,7 +68,7 @@ module mte_regs (
        wire [7:0] revision;
    
        mte_revision #(
   -        .VALUE (8'h01)
   +        .VALUE (8'h02)
        ) u_revision (
            .revision (revision)
        );
   @@ -136,6 +136,7 @@ module mte_regs (
        reg         ctrl_enable;
        reg         ctrl_irq_done_enable;
        reg         ctrl_irq_error_enable;
   +    reg         ctrl_irq_overflow_enable;
    
        wire        mask_writable   = !ctrl_enable && idle;
    
   @@ -222,6 +223,7 @@ module mte_regs (
        reg  [31:0] clear_value_register;
        reg         irq_done;
        reg         irq_error;
   +    reg         irq_overflow;
        reg  [7:0]  result_scale;
        reg         result_valid;
        reg  [15:0] result_records;
   @@ -234,11 +236,11 @@ module mte_regs (
        wire        clearing      = clear_req || clear_busy;
        wire        clear_allowed = idle && !clearing;
    
   -    wire [31:0] ctrl_word       = {29'd0, ctrl_irq_error_enable, ctrl_irq_done_enable, ctrl_enable};
   +    wire [31:0] ctrl_word       = {28'd0, ctrl_irq_overflow_enable, ctrl_irq_error_enable, ctrl_irq_done_enable, ctrl_enable};
        wire [31:0] ctrl_merged     = merge_bytes(ctrl_word, req_wdata, req_wstrb);
        wire [31:0] clear_merged    = merge_bytes(clear_value_register, req_wdata, req_wstrb);
        wire [7:0]  command_bits    = req_wstrb[0] ? req_wdata[7:0] : 8'd0;
   -    wire [1:0]  irq_clear_bits  = req_wstrb[0] ? req_wdata[1:0] : 2'd0;
   +    wire [2:0]  irq_clear_bits  = req_wstrb[0] ? req_wdata[2:0] : 3'd0;
    
        wire        register_write  = write_start && register_page;
        wire        ctrl_write      = register_write && register_number == REG_CTRL;
   @@ -250,13 +252,14 @@ module mte_regs (
        wire        errors_clear    = command_write && command_bits[1];
    
        // Written bits outside the fields are dropped
   -    wire [71:0] unused_write_bits = {vertex_merged[30:28], vertex_merged[15:14], centre_merged[31:28], centre_merged[15:14], size_merged[31:5], ctrl_merged[31:3], command_bits[7:3]};
   +    wire [70:0] unused_write_bits = {vertex_merged[30:28], vertex_merged[15:14], centre_merged[31:28], centre_merged[15:14], size_merged[31:5], ctrl_merged[31:4], command_bits[7:3]};
    
        always @(posedge clk_core) begin
            if (!rst_n) begin
                ctrl_enable           <= 1'b0;
                ctrl_irq_done_enable  <= 1'b0;
                ctrl_irq_error_enable <= 1'b0;
   +            ctrl_irq_overflow_enable <= 1'b0;
                clear_value_register  <= 32'd0;
                clear_req             <= 1'b0;
                perf_clear            <= 1'b0;
   @@ -265,6 +268,7 @@ module mte_regs (
                    ctrl_enable           <= ctrl_merged[0];
                    ctrl_irq_done_enable  <= ctrl_merged[1];
                    ctrl_irq_error_enable <= ctrl_merged[2];
   +                ctrl_irq_overflow_enable <= ctrl_merged[3];
                end
                if (clear_value_write) begin
                    clear_value_register <= clear_merged;
   @@ -282,6 +286,7 @@ module mte_regs (
            if (!rst_n) begin
                irq_done       <= 1'b0;
                irq_error      <= 1'b0;
   +            irq_overflow   <= 1'b0;
                result_scale   <= 8'd0;
                result_valid   <= 1'b0;
                result_records <= 16'd0;
   @@ -303,6 +308,13 @@ module mte_regs (
                end else if (irq_write && irq_clear_bits[1]) begin
                    irq_error <= 1'b0;
                end
   +            // Release 1.5: a record closed at 512 words, also with its
   +            // count saturated
   +            if (err_overflow) begin
   +                irq_overflow <= 1'b1;
   +            end else if (irq_write && irq_clear_bits[2]) begin
   +                irq_overflow <= 1'b0;
   +            end
            end
        end
    
   @@ -326,7 +338,8 @@ module mte_regs (
            if (!rst_n) begin
                irq <= 1'b0;
            end else begin
   -            irq <= (irq_done && ctrl_irq_done_enable) || (irq_error && ctrl_irq_error_enable);
   +            irq <= (irq_done && ctrl_irq_done_enable) || (irq_error && ctrl_irq_error_enable) ||
   +                   (irq_overflow && ctrl_irq_overflow_enable);
            end
        end
    
   @@ -341,7 +354,7 @@ module mte_regs (
                REG_ID:            register_word = {ID_DESIGN, revision};
                REG_CTRL:          register_word = ctrl_word;
                REG_STATUS:        register_word = {21'd0, pass, 2'd0, rec_stored, filling, busy, clearing, idle};
   -            REG_IRQ_STATUS:    register_word = {30'd0, irq_error, irq_done};
   +            REG_IRQ_STATUS:    register_word = {29'd0, irq_overflow, irq_error, irq_done};
                REG_MASK_SIZE:     register_word = size_word;
                REG_RESULT:        register_word = {result_records, 7'd0, result_valid, result_scale};
                REG_ERRORS:        register_word = {8'd0, errors_overflow, errors_restart, errors_orphan};

The specification and interface description took the change first
(commit 435e797), the RTL next (583be0b). The design review of the plan
(design review, section 7, commit f02727b) came before the first layout of
the change (770ba5a).

2 Patch
=======

The new RTL was synthesized with every cell outside the spare mix as
dont_use (11,495 cells, sign-off's synthesized netlist). The cone
comparison found three changed registers (``u_regs.ack_rdata[2]``,
``u_regs.ack_rdata[3]``, ``u_regs.irq``), two new ones
(``u_regs.irq_overflow``, ``u_regs.ctrl_irq_overflow_enable``) and the two
revision bits; no gate was freed. The changed registers take one-term
patches, each proved by the solver before use:

* ``ack_rdata[2]``: ``_05677_`` or (irq_overflow and ``_01913_`` and ``_00406_``),
  three gates behind D;
* ``ack_rdata[3]``: ``net9699`` or (ctrl_irq_overflow_enable and ``_01913_``
  and ``_00570_``), in its or-and-invert form;
* ``irq``: ``net10327`` or (ctrl_irq_overflow_enable and irq_overflow and
  ``net6319``).

The new registers' next states are the synthesized cones, cut at base nets
that the solver proved equal (or complementary, behind a spare inverter).
A plain walk of the same cones would have taken 100 gates.

3 Layout
========

35 spares of six clusters were used (runs/eco_changes.txt gives each with
its function and its distances), 77 nets were routed anew with every other
net held (7.24 mm, 14 of the nets keeping their wiring), and the revision's
two tie cells swapped their outputs. The two new registers were spliced into
chain 8 between clk_core flops, which grew to 1,151 flops. The frozen check
found no cell added, removed, resized or moved, and 75 nets rerouted (two of
the 77 have one pin and no wire). New wire lies on met1 to met3; li1 changes
by the landings of new contacts, and via3 and met4 by a segment of
``net10327`` that the reroute removes.

The first layouts missed as given in the following table, each fixed in the
plan or the routing stage and judged on the next layout.

=============================================  =========================  ==============================================
Miss                                           Found by                   Fix
=============================================  =========================  ==============================================
41 pins over the 0.5 ns transition limit       sign-off electrical        transition estimate from the cell library in
(worst 1.36 ns): spares and weak sources of    (first layout, 770ba5a)    the plan, and repeaters of spare cells for
the base 200 to 300 um apart                                              weak sources and long spare nets
Setup -0.056 to -0.383 ns at ack_rdata[2]      sign-off slack             the delay that a patch adds is weighed
with its patch 300 um from its register                                   against the register's slack in the release
Cluster 5, the only one near the read data     the plan's estimates and   one-term patches at points behind D, gates
registers, too small for both read patches     sign-off                   rebuilt of nand2, nor2 and inverters, spare
and their sources                                                         gates as buffers and inverters
One net 0.001 ns over the transition limit     sign-off electrical        each cell on the spare that its weakest
                                                                          source reaches most easily
An antenna violation on a 270 um new net       the finish stage           metal bridges in the detailed route
Frozen layers: the named layers are held,      sign-off frozen            the held layers are named (via4, met5)
and rerouted nets lost their met4 wiring                                  and nets that only gain pins keep their wire
=============================================  =========================  ==============================================

Double spacing for the changed nets (to cut coupling) and met4 for new wire
were tried once each and not kept: both lengthened the routes and worsened
the transitions.

4 Figures
=========

The figures of the release are compared with R21 in the following table.

==================================  ================  ================
Figure                              R21 (1.4)         R23 (1.5)
==================================  ================  ================
Top setup, func, ss                 +0.897 ns         +0.897 ns
Top hold, func, ff                  +0.084 ns         +0.085 ns
Top shift setup, ss                 +20.50 ns         +20.49 ns
Flat setup / hold                   +0.661 / +0.084   +0.661 / +0.085
Clock insertion / skew, ss          5.19 / 0.35 ns    5.19 / 0.35 ns
Lane budgets                        56 of 56          56 of 56
90 MHz grade, top flat              +1.772 / +0.084   +1.772 / +0.085
Top power, workload                 148.52 mW         148.53 mW
Top IR drop                         0.704%            0.704%
Top wire                            1.146 m           1.150 m
Top synthesized cells               8,862             11,495 (spare mix)
==================================  ================  ================

The lane's sign-off (30 checks) passed on release 1.4's files; its record is
release 1.4's.

5 Not checked and weak
======================

* The plan's transition and delay figures are estimates (0.22 fF/um on a
  spanning tree, Liberty tables at an input transition of 0.25 ns), judged
  only by sign-off after routing; its search is a local one with six
  starts, and the cost that it found was 0.01 ns of estimated transition
  over 0.45 ns.
* Held clock nets keep only the default spacing from new wire, not their
  non-default rules (design review, E10).
* Six clusters are no longer full; a later fix in the register block
  finds the nearest full cluster up to 669 um away.
* The ECO's plan takes about six minutes; its result depends on the
  fixed seed and restarts.

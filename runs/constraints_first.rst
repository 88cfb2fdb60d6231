=========================================
First reading of the functional SDC
=========================================

The functional SDC was read on the synthesized scratch netlist with the full
unit set, in the placement script, which stops on a name that matches nothing
and on any warning of ``check_setup``.

Transition limit on the SRAM pins
=================================

The first version set the SRAMs' input transition limit on their pins::

    [ERROR STA-0100] unsupported object type Pin.

``set_max_transition`` takes clocks, ports and the design only. The limit is
now set on the design at 0.5 ns, the run-time view's own default, which also
covers the SRAM inputs whose 0.04 ns limit the view drops.

Unconstrained ports
===================

After the scan swap, ``check_setup -verbose`` reported::

    Warning: There are 3 input ports missing set_input_delay.
    Warning: There is 1 output port missing set_output_delay.
    Warning: There is 1 unconstrained endpoint.
      clk_sym_out

The three inputs were the asynchronous resets, which had only their
set_max_delay bound. Each now has the default budget (30% of the period) on
the domain it clears, besides the bound of 11.9 ns and the cut hold check. The
forwarded clock's own port now has an output delay of 30% of the clk_sym
period against clk_sym, since it leaves as data of that clock.

============================ ====== =====
Item                         Before After
============================ ====== =====
names matching nothing       0      0
inputs without a delay       3      0
outputs without a delay      1      0
unconstrained endpoints      1      0
============================ ====== =====

Not checked here: whether each exception matches a path in some mode, which
the sign-off early run judges on the placed database.

Four-state reset simulation
===========================

``make fourstate`` runs Icarus on the synthesized netlist of commit 2ef5425
(``build/frostfish_evr/1_synth.v``, kit cell models with ``FUNCTIONAL``), with
every register and SRAM word unknown at the start. All three resets fall at
1 ns and rise 400 ns later, with every clock running and a pull in every link
cycle; then ``rst_n`` pulses again with fast_clk stopped. After each reset
the bench checks, at 200 ref_clk edges, that no control output is unknown:
``arr_clk``, row requests and addresses, stalls, ``csi_valid`` and
``csi_data``, ``ring_out_valid`` and ``ring_out_data``.

Result::

    FOURSTATE PASS: 400 checks of every control output

The check was seen to fail on a netlist whose core reset synchronizer had its
reset pins tied high, so that the core_clk domain never reset::

    FOURSTATE FAIL after the first reset at 2563000: arr_clk=x row_req=xx stall=xx row_addr=xxx xxx csi_valid=x ring_out_valid=0 csi_data=xxxxxxxxxxxxxxxx
    FOURSTATE FAIL: 400 of 400 checks saw an unknown output

On the final netlist of run B2 (``FOURSTATE_NETLIST=build/frostfish_evr/6_final.v``,
with scan chains, clock tree, diodes and fill) the check also passes with 400
checks. A first try on a netlist with stitched chains saw ``scan_out``
unknown: in the functional modes it shows the last flop of its chain, which
may be a data register without reset, and it carries meaning only in scan
shift, so the bench no longer counts it among the control outputs.

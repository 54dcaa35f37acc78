Quad sign-off
=============

The first whole run of ``signoff run signoff/dpe_quad.toml`` stopped in four
checks at once, because the netlist reader refused the routed netlist:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 14 s
     error run: yosys exited with 1: .../layout/final.v:70107: ERROR: Cannot add cell `\clock_spine_root'
     because a signal with the same name was already created

The quad's clock script gave each trunk buffer and the net it drives one
name. Verilog keeps cells and nets in one name space, so the nets now carry
``_net`` (5dd2541). The rebuilt quad had the same slack (setup +29.1 ps, hold
+5.8 ps at FF in the flow).

The second whole run, with ``--record``, passed 28 checks and failed static
IR drop:

.. code-block:: text

   FAIL  ir  0 of 2 items passed, 674 s
     fail drop/VDD: 2.7697 % (at most 2), 19.4 mV at clkbuf_leaf_21__04288_ (167.184, 273.51)
     fail drop/VSS: 3.274 % (at most 2), 22.9 mV at u_tile_sw (117.559, 72.397)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +31.08 ps
   * - hold slack, FF
     - +6.78 ps
   * - clock latency (mean), skew of the spine's registers
     - 330.8 ps, 19.1 ps
   * - power on the workload window (four tiles at 59.0 mW each)
     - 253.9 mW
   * - cells, all levels, synthesized
     - 117,982
   * - mutants caught, all and control
     - 93.3%, 95%

The drop is the open item of this level and stands in ``signoff/pending``.

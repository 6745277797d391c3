Register names and the flattening point in synthesis
====================================================

The first synthesis script flattened the design before coarse synthesis and named each register after the wire that it drives. After flattening, that wire is often the net of a module port in the parent, so the top's port registers came out as ``channel_obs_beat[517]_reg`` instead of ``u_obs_ports.g_port[4].beat[5]_reg``. Register names then no longer said which unit a register belongs to, and the floorplan could not assign registers to strips by their module.

Fix
---

``flow/synth.tcl`` now runs coarse synthesis and techmapping with the hierarchy kept, names the flops inside each module (``splitnets -driver``, ``rename -wire -suffix _reg``), and flattens just before flop mapping and ABC. The top's registers then carry their unit:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - u_trace_merge
     - 2,173
   * - u_exp_ports
     - 1,560
   * - u_obs_ports
     - 1,496
   * - u_ring_node
     - 193
   * - u_reg_master
     - 168

Result
------

Both scripts were run on the same channel RTL through placement (``build/scb_channel/trial_flat``). The later flattening costs 1% more cells and changes nothing in timing:

.. list-table::
   :header-rows: 1

   * - script
     - synthesized cells
     - placed cells
     - WNS (ps)
     - TNS (ns)
   * - flatten first
     - 21,567
     - 22,730
     - -174.1
     - -93.8
   * - flatten before mapping
     - 21,787
     - 23,029
     - -172.8
     - -90.4

Both runs failed on the same paths, from the rst_n port into the key table (see the record "Channel placement timing"). Equivalence between the RTL and the netlist was not run.

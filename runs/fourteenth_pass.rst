Fourteenth pass: the top's last rounds at the repaired RTL, and its sign-off
==========================================================================

The build folder of the thirteenth pass was still on the machine, so the top's build
at the repaired RTL went on from ``eco_close`` (the stages before it were those of T23)
and the slice was not built again. This record gives the rounds, the three changes that
they needed, and the runs on the result.

Runs: S11 is ``signoff run signoff/port_slice.toml -j 4 --record`` on the slice's
databases of the thirteenth pass, at ``85e9006``. T24 is the top's build from
``eco_close`` to the GDS, 14 threads (``make VIEW_STAGE=final gyrolite_mba-gds`` with the
slice's databases held), at the commits named below. TS24 is ``signoff run
signoff/gyrolite_mba.toml`` on T24, K24 the project's own checks on T24 and S11's
netlists.

The slice (S11)
---------------

SIGNOFF PASS, 28 checks (``record`` wrote 17 figures, not compared): setup +11.4 ps,
hold +7.9 ps, power 79.7 mW, 18,635 cells, the same figures as S10 on the same
databases. Every stamp of the slice's stages matched the current flow's files.

The top's rounds
----------------

Each round's own reading on its extraction (setup at SS, hold at FF, the flow's
parasitics read once), 14 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
     - Hold cells, share of cell area
     - Time
   * - ``eco_close``
     - -36.2, -3,554
     - -7.4
     - 3,933, 5.96%
     - 46 min
   * - ``eco_si`` (shift hold at SS: +18.9)
     - 
     - +8.0
     - 4,045, 6.10%
     - 1.5 min
   * - ``eco_last``
     - -45.4, -2,858
     - +3.9
     - 4,253, 7.12%
     - 50 min
   * - ``eco_trim``
     - -33.9, -55
     - +3.2
     - 4,479, 7.12%
     - 47 min
   * - ``eco_scan``
     - 
     - 
     - 4,483, 7.13%
     - 1.3 min
   * - ``eco_slew``
     - -15.6, -36
     - +5.6
     - 4,711, 7.23%
     - 54 min
   * - ``eco_wire`` (``b6f352c``)
     - -30.7, -92
     - +1.2
     - 4,712, 7.22%
     - 39 min
   * - ``eco_vt``
     - -3.2, -4
     - +7.8
     - 4,712, 7.22%
     - 3 min

Every route ended with 0 violations. ``eco_close``'s clock round left the ``core_clk``
flops from 507.1 to 565.6 ps at SS (58.5 ps) and 261.3 to 295.7 ps at FF (34.4 ps).

A detour into BIST_STATUS
-------------------------

After ``eco_trim`` the worst path was a crossing into the TAP, bounded at 840 ps:
``u_slice_7/bist_fail[7]`` to ``u_jtag_tap.dr_shift_q[1]`` at -33.9 ps. The path ran from
the slice's pin at x = 445.7 um through three repeaters to (239.8, 122.6) um, then west
to an OR4 and an OR5 at x = 132.5 um, which also take seven fail bits of slice 0, and
back east to the next OR at x = 205.5 um and the TAP at x = 240 um: 180 um of wire where
34 would do. Synthesis grouped that bit with slice 0's, and the placer put the two
gates at the centre of their nets, which the seven early bits outweigh.

``b6f352c`` adds ``flow/lib/detour.tcl`` to ``eco_wire``: a run of logic gates on a path
under 0 ps of setup, between registers or blocks, that lies outside the box of the run's
entry and exit moves to the nearest point of that box, where it saves 40 um of wire or
more; buffers, inverters and delay cells stay (with a margin of 40 ps, a trial took a
chain of six slew repeaters to one spot). Slice 0's bits, with 185 to 229 ps of slack,
travel the distance instead. In ``eco_wire`` the step moved 6 cells for three paths:

.. code-block:: none

    path to u_jtag_tap.dr_shift_q[1]$_DFFE_PP_/D at -11.7 ps, detour of 219 um: _29705_, _29706_, _29718_ to (240.0, 122.2)
    path to u_jtag_tap.dr_shift_q[1]$_DFFE_PP_/D at -3.8 ps, detour of 49 um: _29711_, _29712_ to (421.2, 121.1)
    path to g_column[3].u_merge_column.drop[0]$_SDFF_PN0_/D at -0.9 ps, detour of 54 um: _30772_ to (347.2, 119.7)

After its route the BIST_STATUS path read +33.6 ps. The round's worst path was then
``reg_wdata[6]`` to slices 3 and 2 (-30.7 ps), which its own slew step had given two
repeaters (``trim_net_49913615``, 226 um, 509 ps); ``eco_vt``'s swaps took it back, and
the worst path after ``eco_vt`` was the port path of ``tap_desc[569]`` at -2.75 ps.

``eco_drive``
-------------

Its first run resized ``place4226`` (a slice 0 fail bit's buffer, which now drives
146 um to the moved OR5: 317.0 to 276.7 ps) and ``wire_repeater_213634``, whose net
(``reg_wdata[6]`` to six slices) stayed at 322.5 ps at SS with a BUFx16f 190 um from
its farthest load. Its route of the changed nets then stopped::

    [ERROR DRT-1231] Pin slice_desc_data\[417\]$_DFF_P_/SE does not have access point

* ``40bfdbf``: a net left over the limit at the last size takes its driver to its
  loads' median (``wire_repeater_213634`` from (363.5, 130.5) to (289.0, 121.8) um, the
  farthest load 210 to 127 um), and after DRT-1231 the pin's cell's nets lose their
  wires and the route runs again. The second route stopped on
  ``slice_desc_data[268]/SE``, and the third ended with 351 violations.
* ``3daed08``: after DRT-1231 the round routes every signal wire again from the
  guides, as ``eco_wire`` does.

That route (started at ``3daed08``, 14 threads) ran into DRT-1231 again at
``slice_desc_data[417]/SE`` in the route of the changed nets, and the route of every
wire from the guides that followed ended at 85 violations, unchanged over its last
iterations: 51 shorts, 26 end-of-line keep-outs, 5 metal spacing and 3 cut spacing, on
M3 and M4 around y = 120 um between x = 95 and 140 um, among ``net4224`` to ``net4229``,
the wires of slice 0's fail bits that now run 150 um east to the OR gates that the
detour step moved. ``eco_wire``'s route of the same guides had left them clean.

* ``390243e``: the nets named in a route's violations lose their wires and are routed
  again, twice at most.

Not done in this pass
---------------------

* ``eco_drive`` at ``390243e`` was started and then stopped before its route, at the
  end of the pass, so the repair route is untried and the top
  has no final database, no sign-off, no own check and no final-netlist simulation at
  the current RTL, and the flat skew over every sink was not measured on it.
* No views of the top at the current RTL, so the integration note's tables stay those
  of T21.
* The top's state at the current RTL stands in ``signoff/pending`` as the project's own
  row ``top_current_rtl``, with T24's figures.

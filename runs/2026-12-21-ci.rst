CI in three lanes from a fresh clone
====================================

``make ci`` is the test command, and CI runs it through ``.ci/run`` on a clean
checkout. This run cloned commit 9af1b70 into an empty folder and ran
``.ci/run`` with ``env -i``, keeping only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PDK_ROOT``, so that ``HOME`` was a new empty folder. It
passed in 1,520 s (25.3 min):

.. code-block:: text

   ci: both grades, ECO 1, the derivative K3 and ECO 2 passed
   CI exit 0 after 1520 s

A first attempt with ``PATH`` alone stopped at synthesis in every lane, since
the synthesis script reads the layout flow's folder from ``FLOW_HOME``:
``ERROR: [TCL-002] can't read "::env(FLOW_HOME)": no such element in array``.
CI's own runs of earlier landings passed with the same script, so its
environment holds that setting, and the run above kept it.

The machine was shared. ECO 2's layout scripts (report and simulation
sessions at two threads each) and a sign-off check on another clone ran
beside CI for the whole run, so these times are longer than on an idle
machine. Release 1.6's two lanes took 1,087 s on an idle machine at commit
99ba139, whose record was not written then.

Lanes and steps
---------------

The three lanes run side by side, each step of a lane in turn. The two main
lanes have half of the 14 jobs each, and ECO 2's lane a quarter. Every level
now runs the sign-off's ``--early`` step: the grades and the derivative on
their placed DEF, ECO 1 and ECO 2 on their patched synthesized netlists, where
one ``tool:`` row of ``tb/pending`` each covers the two ``scan_en`` to
``scan_out`` multicycles that have no path before the chains are stitched.
Each step's time, in s, from the lanes' ``times.txt``:

.. code-block:: text

   1.125 GHz, then ECO 1        1.25 GHz, then K3            ECO 2
   bench                  40   bench                  40   eco2_source             4
   mutants               233   mutants               236   eco2_bench             74
   synthesis              25   synthesis              26   eco2_mutants          349
   placement             121   placement             126   eco2_accumulator       22
   check_floorplan        19   check_floorplan        21   eco2_synthesis         26
   equivalence            36   equivalence            35   eco2_equivalence       35
   early                 181   early                 181   eco2_early            167
   four_state              7   four_state              7
   scan_shift              7   scan_shift              7
   ring_pair               8   ring_pair               9
   port_reset              9   port_reset              9
   accumulator            17   accumulator            18
   align_valid             6   align_valid             7
   correlator              6   correlator              6
   bench_k                64   bench_k                70
   eco_source              5   k3_source               8
   eco_bench              50   k3_bench               46
   eco_mutants           256   k3_mutants            238
   eco_accumulator        20   k3_accumulator         19
   eco_synthesis          28   k3_align_valid          7
   eco_equivalence        43   k3_figures              5
   eco_early             114   sources                 5
                               synthesis              22
                               placement             102
                               check_floorplan        22
                               equivalence            33
                               early                 174
   lane                 1,295  lane                 1,479  lane                   677

The second lane, the 1.25 GHz grade with the derivative's bench and flow, is
the longest. Its three mutant and early steps take 1,005 s of its 1,479 s.

Failed or unchecked
-------------------

- The run is over the 20 minutes that CI aims at, on a shared machine. It was
  not repeated on an idle one.
- CI builds no layout of ECO 1 or ECO 2, only their sources, synthesis and
  early sign-off, and places the grades and the derivative without routing
  them.

mbist-01: the memory test with injected faults
===============================================

The memory test (*Albertite-TRG specification*, section Memory test) ran on
the RTL and on the top's synthesized and routed netlists of layout
albertite_trg-13, with the tiles' routed netlist, in the memory test bench
(``make check-mbist``). The SRAMs were a test-only copy of the kit's model
that injects one fault per SRAM by plusargs and is otherwise the kit's
(``make check-sram-model`` compares the two on random stimulus, and its bad
input, a changed model, fails). The expected status and results of every
case come from the memory test's model (``model/gen_mbist_cases.py``).

Cases and results
-----------------

Each fault is in one SRAM. A result gives the first failing read: address,
number of failing bits, March element (1 to 5) and background (0 solid, 1
checkerboard).

.. list-table::
   :header-rows: 1

   * - Case
     - Fault injected
     - Expected and read result
   * - clean
     - none, records written and read before the test
     - ``DONE``, no SRAM fails
   * - sa0
     - SRAM 0, address 37, bit 5 stuck at 0
     - SRAM 0 only: address 37, 1 bit, element 2, solid
   * - sa1
     - SRAM 1, address 200, bit 63 stuck at 1
     - SRAM 1 only: address 200, 1 bit, element 1, solid
   * - tf
     - SRAM 2, address 99, bit 17 cannot rise
     - SRAM 2 only: address 99, 1 bit, element 2, solid
   * - adf
     - SRAM 3, address 200 decoded as 77
     - SRAM 3 only: address 200, 64 bits, element 1, solid
   * - cf
     - SRAM 1, a rise at address 150 bit 40 inverts its neighbour
     - SRAM 1 only: address 151, 1 bit, element 1, solid
   * - cfw
     - SRAM 2, a rise at address 9 bit 20 sets its neighbouring bit
     - SRAM 2 only: address 9, 1 bit, element 1, checkerboard
   * - multi
     - one fault in each SRAM, wide stuck-at faults among them
     - each SRAM its own: SRAM 1 37 bits and SRAM 2 26 bits at address 5
   * - last
     - SRAM 1, a fall at address 254 sets its neighbour; SRAM 3, an upset
       of address 255
     - SRAM 1 and 3 at address 255 in element 5; in a second test SRAM 1
       alone
   * - records
     - none, with traffic, records and host reads around the test
     - ``DONE``, no failure, rings as the model gives them
   * - resets
     - SRAM 3, address 0, bit 0 stuck at 1, core and AXI resets in mid-test
     - each reset's outcome as the interface gives it

All 33 runs passed (11 cases on each of the three levels, BENCH PASS). The
faults were each found in exactly their SRAM, at the address that the model
gives. A changed expected address fails the bench (``make
check-mbist-bad``).

The same cases run as sign-off's extra bench, and two runs of the top's own
testbench start the test over AXI in its case format:

* ``mbist_faults``: stuck-at 0 in SRAM 0 (address 141), stuck-at 1 over 4
  bits in SRAM 1 (address 18), a falling transition fault in SRAM 2
  (address 92) and address 63 decoded as 190 in SRAM 3. The results read
  ``0x8002018d``, ``0x80010412``, ``0x8003015c`` and ``0x800140be``, as the
  model gives them. A second test clears them, and in it the transition
  fault shows in element 1 (``0x8001015c``).
* ``mbist_coupling``: a coupling fault between neighbouring bits of SRAM 1
  at address 117, which only the checkerboard finds (``0x80090175``), with
  traffic, refused record reads and a core reset after the test.

With these runs the top's own testbench alone reaches 99.4% of lines, 98.2%
of branches and 26 of 30 mutants (18 of 20 in control), the bars that a
release applies; one flipped expected bit fails it (``make
check-mbist-cases-bad``).

What the netlist runs needed
----------------------------

The first netlist runs read ``MBIST_STATUS`` as unknown after reset. The
AXI clock's divider has no reset, so that ``axi_clk`` runs while the core
is in reset; from an unknown start it first toggles when the core reset
ends, so the AXI reset synchronizer was clocked only then, and the memory
test's start register took the AXI domain's unknown strobe. On silicon the
divider runs from power-up and the AXI domain is in reset before the core
leaves it. The netlist runs now give the divider register 0 at time zero
(``checks/mbist_power_up.sv``); the RTL runs need nothing.

Not checked
-----------

The bench runs without delays, so the edge at which ``DONE`` changes
between ``axi_clk`` edges rests on hold timing, not on simulation. No run
checks that a test write keeps ``A_REN`` low, or a write to a record window
during the test (review rows MB-10 and MB-16). Faults inside the SRAM's
periphery that the model does not describe were not injected.

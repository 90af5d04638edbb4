Hacksaw-LSC
===========

Hacksaw-LSC is the lockstep comparator of a CPU cluster pair in an ADAS SoC,
built in ASAP7 at 1.06 GHz. It holds the leading copy's CHI traffic until the
trailing copy produces the same flits, checks every pair, sends one checked
copy to the interconnect and reports every disagreement as a fault.

Start with the specification for the design, its floorplan and clocking. The
interface document gives the ports, flits and registers in the detail that
verification needs. The integration notes are for the SoC team, and the
design review records the cases that the plan and the first RTL were checked
against, with the run that covers each. The test plan and the model guide
describe the testbench and the Murphi models of the snoop table.

.. toctree::
   :maxdepth: 2
   :glob:

   specification
   interface
   integration
   design_review
   *

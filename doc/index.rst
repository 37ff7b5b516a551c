bulbul_hr
=========

bulbul_hr is the motion-compensated halo reducer of the FHD 120 Hz frame-rate
converter, a flat block in IHP SG13G2 on a 155 MHz pixel clock. The interface
specification is binding for everything seen at the ports and in the
registers. The plan gives the design behind it as built, with its floorplan,
size, power grid, clock trees and timing. The review table keeps the faults
found in the plan and the runs that cover them, and the integration notes
give what the chip needs to place and connect the block. The verification
page describes the testbench and the project's own checks, with their
results and the known weaknesses.

.. toctree::
   :maxdepth: 1

   interface
   plan
   design_review
   integration
   verification

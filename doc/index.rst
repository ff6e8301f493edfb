Lovat-RWL
=========

Lovat-RWL is the replicated-write log engine of a memory-disaggregation NIC, a hard block on ASAP7
at a 1.0 GHz core clock, signed off at an aged grade. It gives each evicted host page a log offset,
sends it as a record to two replicas, tracks the records until both are acknowledged, indexes the
open segments, answers page-fault queries, re-appends live records for compaction and reports each
finished segment to the host.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   models
   release

The specification holds the architecture made precise, with its floorplan, clocking and derived
sizes. The interface gives everything seen at the ports and registers, to verify from. The
integration notes serve the chip team, the design review keeps the findings against the plan
with the runs that cover them, the protocol models record the model checking of the ordering
rules, and the release note gives the contents and known limits of release 1.0.

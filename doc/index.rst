CSYN channel synthesizer
========================

.. toctree::
   :maxdepth: 1

   spec
   interface
   floorplan
   integration
   design_review
   tables
   release_notes

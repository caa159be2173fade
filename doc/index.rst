Roller-TCMUX
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   units/front_end
   units/rate_matching
   units/control
   verification
   design_review

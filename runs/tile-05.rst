tile-05: the tile with registered gather inputs
===============================================

``make place`` from the committed files, on the RTL that registers the pose
bus and the gather inputs. The figures equal the flow's last trial on the
same RTL, so the stages repeat at a fixed thread count (4).

.. code-block:: text

   synthesis 64 s, floorplan 6 s, place 92 s, scan 19 s, views 10 s
   die 110.592 x 56.160 um, core 5,855.3 um2, 61.6% utilization
   26,299 cells placed (804 taps left out), 2,642 scan flops in 16 chains
   51 clock gates, 98.3% of flops gated
   LVT 15.7%, RVT 70.5%, SLVT 13.8%
   func  worst slack -2.8 ps, TNS -2.8 ps, hold -0.9 ps (ideal clocks)

The gather cone is gone from the top of the list. The worst path is now
``win_x`` into ``u_transform.window_u[11]``, the adder that forms the
window column on an unregistered input, 2.8 ps short; next are
``seg_b`` into the texel select. Both are input cones, which the clock tree
and the top's real arrival times will move, so we leave them for the first
full pass. The trial target of about -47 ps is met.

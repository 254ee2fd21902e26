.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst  First synthesis at K = 8 and the choice of K
.. ----------------------------------------------------------------------------

=====================================
Run 01: first synthesis and K
=====================================

The first synthesis took the full RTL at K = 8, with each alpha unit of the
CfL array taking one 4-pixel row a cycle, from the working tree just before
commit a5c0010. The netlist was placed with the first floorplan scripts.

The figures are listed in the following table.

====================================== ===================================
Figure                                 Value
====================================== ===================================
Cells, synthesis                       161,485
Flops                                  35,379
Area, cells and macros                 28,642 um2 (macros 4,927 um2)
Outline at 54%                         core 340.74 x 170.37 um
Placed instances                       178,149
Setup WNS at SS, before and after      -22.2 ps, +18.4 ps (TNS 0)
repair (ideal clocks)
Hold after repair (ideal clocks)       +2.2 ps
SLVT share                             3.2%
====================================== ===================================

The plan sets K within 4 to 12 to the value nearest 50,000 placed cells. Every
K is far above that, so K is 4. The unit counts showed that the CfL array
alone took about 46,000 cells at K = 8, or 6,700 cells for an alpha-unit
pair against the plan's 2,100, because each unit squared four residuals a
cycle. With one pixel a cycle a pair costs about 1,900 cells, the survivor is
still known by C 60 at K = 12, and the broadcast of luma AC and chroma source
carries one pixel instead of four. Both changes were made in commit a5c0010
and reviewed (review record, findings R17 and R18).

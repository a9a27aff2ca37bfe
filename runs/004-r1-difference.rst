Bottom border against whole-picture resampling
==============================================

Design review R1 keeps the bottom border rule as the block's defined output. This record gives how far that output
lies from whole-picture resampling, as ``python3 model/ilp_model.py r1 tests/cases/RUN/SEGMENT`` reports it for the
bench's cases. The count covers every sample of every macroblock before cropping, in pictures that are intra
throughout. Pictures with inter macroblocks have no whole-picture reference and are left out.

==================  =========================================  ====================  ==========
segment             picture                                    differing samples     share
==================  =========================================  ====================  ==========
sustained/00        24 x 3, textured, QP 28 to 40              9,900 of 110,592      9.0%
power_virus/00      20 x 15, noise, QP 51                      78,000 of 460,800     16.9%
core_reset/00       10 x 4                                     5,831 of 61,440       9.5%
edges/08            3 x 2, flat 100 over 110, strong top edge  812 of 9,216          8.8%
edges/10            2 x 1, a single row                        0 of 3,072            0%
edges/11            1 x 68, 1080-line base, cropped            14,065 of 104,448     13.5%
==================  =========================================  ====================  ==========

Every difference lies in enhancement luma rows 23 to 31 and chroma rows 13 to 15 of macroblocks above the last row,
the rows that the specification names. A picture of one macroblock row has none. The power virus differs most,
because its noise makes every row of the border matter.

Not checked
-----------

How large the differences are, as against how many, was not measured.

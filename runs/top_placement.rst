Top placement
=============

The top places four lane abstracts and the engine abstract, written from their
placed databases, with its own logic in a west column and strips along both
long sides of the engine, so that each lane row faces top logic.

T1 ran with 16 pending entries. Four miss-queue flops that hold
``miss_index[4]`` were unclocked by a constant, and were left out of the
unconstrained-endpoint check for that run only. T2, with 20 entries, has no
such exception.

=============================  ==============  ==============
figure                         T1              T2
=============================  ==============  ==============
die (um)                       180.1 x 328.3   189.6 x 330.5
aspect ratio                   1.82            1.74
top region utilization         51.3%           51.8%
channels (um)                  10.8            10.8
worst setup slack (ps)         +67.2           +30.2
SLVT share                     23.1%           23.7%
=============================  ==============  ==============

The worst path of T2 is the pipe input of lane 3 through the top's input
buffer into the lane's L1 register, timed against the lane's abstract.
The outline is 1.74:1 rather than 2:1, because the height is taken from the
lane rows and the band (see the design review, F2).

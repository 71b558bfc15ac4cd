==============================
T3: the top's first global route
==============================

The T2 netlist and floorplan (without the placement setup repair) went on to ``make LEVEL=tfb_top route``. Global routing stopped with GRT-0116::

    met1   194595   294396   151.29%
    met2   242925   290929   119.76%
    met3   255487   275613   107.88%
    met4   258631   197509    76.37%
    met5    81417   135585   166.53%
    Total 1033055  1194032   115.58%
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow, binned into 200 um squares from the congestion report, lies in the logic column (x 600 to 1,000 um) over its whole height, in the middle channel of the SRAM field, and in the two SRAM pin channels. The crossbar slices are the cause: each slice holds about 4,000 cells at 55% with 96 source bits of 36 loads each, 252 select bits and the multiplexer trees, and the demand over the column is about twice the tracks that met1 to met3 offer there after the flow's layer adjustments (0.6, 0.45 and 0.2). Demand over the whole die exceeds the derated capacity by 16%.

Detailed routing was not started. The next run has to lower the slices' density (a wider column or a lower fence utilization), revisit the layer adjustments, which derate met1 by 63%, and move the 288 crossbar output bits and the capture buses onto met4 and met5 across the field. The top is not routed, and nothing after global routing was run at this level.

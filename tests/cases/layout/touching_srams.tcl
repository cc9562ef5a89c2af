# count1 and posterior, and bank1 and bank2, top edge to top edge, as in release 1.8's floorplan
set macro_gap 0.0

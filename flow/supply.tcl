# Supply connections

# Connect the cells that repair and scan stitching added since the grid was built
global_connect

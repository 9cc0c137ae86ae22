# Cells added since the grid was built (port, repair and scan buffers) join
# the supply nets by the rules that the grid stored.
global_connect

# Buffers from placement repair join the supply nets like every other cell.
global_connect

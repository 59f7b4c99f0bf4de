# Supply pins of added cells

# The flow connects supplies only at its final report, so connect the cells that this stage added.
global_connect

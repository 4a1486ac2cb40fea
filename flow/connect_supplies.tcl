# Supply pins of the cells that this stage added
global_connect

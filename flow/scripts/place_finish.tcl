# supply pins of the port, repair and tie cells added since the grid was built
global_connect

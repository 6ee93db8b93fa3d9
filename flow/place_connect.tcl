# buffers added by placement repair arrive without supply connections
global_connect

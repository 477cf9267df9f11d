c40c82374f250099fb81f66945ddfbdd6c600869a687bd595d7fdbe7a41d2c6c  placed.odb
fb4629cf7ede6827b231bbebd7384b1f501628433a513a71ae68cb44907a4fae  final.odb

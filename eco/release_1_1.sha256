6f7fa9a1c34f20cc0ff79d49817492776cba0d22df5f1d3802d76718493dfdce  final.gds
7bcb3cce6a97797b37c01c3af86172e278b3702ab899c552e7742688c7eab2ef  final.v

20d2cbbc6fb07166a138526b6df245197fb470010eea66f08c1b11317b9530ff  final.gds
ac3d882c67f8b78fd0fe4f8a8972d6e848380be1541d263161f5d683a4613770  final.v

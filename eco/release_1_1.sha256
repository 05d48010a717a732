7f337b8eab7e4868689ec9ed0511b905d7a808f81c8bd6f1994e2da515dae896  build/noc_tile/final/noc_tile.def
4079cf1ae9ac26073e80620dae092d6be3bcfc3398255d25897bdc29fa124df6  build/noc_tile/final/noc_tile.v
6e5b38f125646c8d6dee5c3945b6318b678271e681fb5baa15467462f30a7727  build/carnelian_noc/results/sky130hd/carnelian_noc/release_1_1/6_final.def
8fc483e5499affaf475a3e3779b3ac52ef9da59c002f7bb6f6ad1565b980887c  build/carnelian_noc/results/sky130hd/carnelian_noc/release_1_1/6_final.v

7b3a4143a4a700ce2a1e7b1fba166b63ed7aadeb0828ecfee78650ed50ff625b  build/noc_tile/final/noc_tile.def
0cabe67fb1f834ff5554d08e2be62c59d7b5169c1ea08c96d6d45369cdf28d5b  build/carnelian_noc/final/carnelian_noc.def
565030f5ff335749d199aa42920752a894d229beb63b739d668f360055b1ecf3  build/carnelian_noc/results/sky130hd/carnelian_noc/base/6_1_fill.sdc
c4387788b1f288756ee487a6d2800bc442820ca247d6d7846f04c69ea4c38b29  build/carnelian_noc/results/sky130hd/carnelian_noc/base/6_final.spef

# coverage exclusions, kept mutants and further benches of the array

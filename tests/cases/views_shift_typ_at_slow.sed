# Typical shift model that gives the slow corner's voltage and temperature
# view: hdma_shift_typ.lib
# expect: conditions
s/^  nom_temperature : 25\.0;$/  nom_temperature : 125.0;/
s/^  nom_voltage : 1\.20;$/  nom_voltage : 1.08;/

# capacitance in fF/um; resistance in ohm/um, or ohm per via on a cut layer
layer,kind,nets,share,table_capacitance,extracted_capacitance,capacitance_error_pct,table_resistance,extracted_resistance,resistance_error_pct,fitting_occupancy,verdict
Metal1,routing,87254,0,0.11334,0,,0.6875,0,,none,not judged
Metal2,routing,87254,0.27279,0.15398,0.15102,1.9607,0.44,0.43996,0.010003,0.37,pass
Metal3,routing,87254,0.37995,0.15653,0.15699,-0.2941,0.44,0.44177,-0.40012,0.28,pass
Metal4,routing,87254,0.20033,0.14621,0.14935,-2.1042,0.44,0.43404,1.3721,0.31,pass
Metal5,routing,87254,0.14693,0.13429,0.13179,1.8955,0.44,0.43901,0.2256,0.16,pass
Via1,cut,87254,0.49795,,,,20,20.086,-0.42886,,pass
Via2,cut,87254,0.43271,,,,20,20.046,-0.23138,,pass
Via3,cut,87254,0.053,,,,20,20.046,-0.23054,,pass
Via4,cut,87254,0.016333,,,,20,20.13,-0.64433,,not judged

# capacitance in fF/um; resistance in ohm/um, or ohm per via on a cut layer
layer,kind,nets,share,table_capacitance,extracted_capacitance,capacitance_error_pct,table_resistance,extracted_resistance,resistance_error_pct,fitting_occupancy,verdict
Metal1,routing,86975,0,0.11334,0,,0.6875,0,,none,not judged
Metal2,routing,86975,0.27821,0.15398,0.14926,3.1604,0.44,0.43871,0.29394,0.36,pass
Metal3,routing,86975,0.38159,0.15653,0.15783,-0.82523,0.44,0.44123,-0.27789,0.29,pass
Metal4,routing,86975,0.19667,0.14621,0.14534,0.59893,0.44,0.434,1.3827,0.28,pass
Metal5,routing,86975,0.14352,0.13429,0.13332,0.72506,0.44,0.43926,0.16769,0.17,pass
Via1,cut,86975,0.49911,,,,20,20.091,-0.45367,,pass
Via2,cut,86975,0.43301,,,,20,20.049,-0.24597,,pass
Via3,cut,86975,0.052327,,,,20,20.061,-0.30177,,pass
Via4,cut,86975,0.015552,,,,20,20.082,-0.4077,,not judged

run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_01,place,-2.40,-681.70,-0.69,,,4002095
place_02,place,-1.19,-5.24,-0.67,,,3978923
place_03,groute,-0.75,-10.65,-0.67,151089,,3982795
place_04,groute,-3.39,-340.04,-0.53,149086,,4015897
place_05,groute,-0.23,-2.53,-0.69,58439,,3990943
place_06,groute,-0.23,-2.53,-0.69,23897,,3990943
place_07,groute,0.16,0.00,-0.66,12359,,4000451
route_01,cts,-0.89,-57.74,0.01,,,4053622
route_01,groute,-5.62,-686.47,-0.52,75079,,
route_02,cts,0.00,0.00,0.10,,,4071254
route_02,groute,-2.75,-504.97,-0.35,25859,,4111247
place_08,groute,-0.27,-14.16,-0.66,10724,,3992925
place_09,groute,-0.21,-11.37,-0.65,4495,,3993607
place_10,groute,0.18,0.00,-0.60,7229,,4000102
place_11,groute,-1.25,-285.50,-0.66,4957,,4001563
place_12,groute,-0.42,-9.21,-0.67,5828,,3990379
place_13,groute,-0.94,-68.09,-0.59,2159,,3992923
place_14,groute,-1.46,-238.35,-0.57,1400,,3991424
place_15,groute,0.19,0.00,-0.60,1306,,4018473
place_16,groute,0.19,0.00,-0.54,924,,4019116
place_17,place,-0.18,-1.26,-0.57,,,3997629
place_18,groute,0.15,0.00,-0.58,715,,4013627
place_19,groute,-1.04,-136.02,-0.56,235,,3991148
place_20,groute,-1.05,-142.35,-0.57,565,,3999484
place_21,groute,-1.79,-355.14,-0.57,632,,3993779
place_22,groute,-0.33,-11.16,-0.58,587,,3995267
place_23,groute,0.12,0.00,-0.56,75,,4008427
place_24,groute,0.12,0.00,-0.56,75,,4008427
route_02,route,-3.03,-564.89,-0.02,25859,26585,4111438
route_02,eco,-6.77,-1460.91,-0.01,,30915,
diag_01,cts,-2.34,-261.55,0.10,,,4089500
diag_01,groute,-8.11,-959.46,-1.61,27141,,
diag_02,cts,-0.05,-0.93,0.10,,,4072080
diag_02,groute,-0.17,-7.93,-0.21,2941,,
diag_03,groute,-0.13,-7.60,-0.24,251,,
place_25,place,0.00,0.00,-0.53,,,4008186
place_25,groute,0.00,0.00,-0.55,14,,
route_04,cts,-0.17,-12.03,0.11,,,4071532
route_04,groute,-0.20,-17.34,-0.31,567,,
diag_04,groute,-0.23,-19.43,-0.37,15,,
place_26,place,0.00,0.00,-0.53,,,4006282
route_05,cts,-0.06,-1.05,0.13,,,4065225
route_05,groute,-0.16,-8.65,-0.39,599,,4077862
route_05,route,,,,,88,
place_27,place,0.00,0.00,-0.53,,,4001739
diag_05,cts,0.00,0.00,0.12,,,4056392
diag_05,groute,-0.31,-2.66,-0.48,440,,4064044
route_06,final,-0.09,-2.11,0.03,,88,4064104
route_07,final,-0.18,-2.01,0.02,,0,4061583
route_07,eco,-0.08,-1.51,0.10,,0,
diag_06,cts,0.00,0.00,0.10,,,
route_08,cts,0.00,0.00,0.10,,,4063860
route_08,groute,-0.28,-0.57,-0.29,512,,4065820
route_08,final,-0.06,-0.06,0.04,,0,4065864
route_08,eco,0.00,0.00,0.10,,0,
diag_07,cts,-1.37,-2.83,0.10,,,
diag_08,cts,0.00,0.00,-0.07,,,
route_10,eco,0.00,0.00,0.07,,85,4071209
route_12,final,-0.01,-0.01,0.15,,12,4374157
route_13,final,0.00,0.00,0.14,,12,4374760
route_14,eco,-0.22,-0.37,0.37,,12,
route_15,eco,0.00,0.00,0.12,,12,4245977
route_16,eco,0.00,0.00,0.11,,1,4244905
route_18,eco,0.00,0.00,0.09,,0,
route_19,eco,0.00,0.00,0.07,,0,
route_20,eco,0.00,0.00,0.08,,0,4243078
route_21,eco,0.00,0.00,-0.02,,0,
release_8614d3e,eco,0.00,0.00,0.10,,0,
w1,eco,0.00,0.00,0.11,1890,0,
hclk_5,cts,0.00,0.00,0.01,,,4234126
release_970b22b,eco,0.00,0.00,0.09,1791,0,
release_cf40328,eco,0.00,0.00,0.09,1791,0,
eco_clamp_1,eco,-4.755,-117.77,0.10,,0,
eco_clamp_2,eco,0.00,0.00,0.07,,0,
eco_clamp_3,eco,0.00,0.00,0.10,,0,
release_c9cf611,eco,0.00,0.00,0.09,,0,
release_c9cf611_clamp_flags,eco,0.00,0.00,0.10,,0,
gated_1,eco,0.00,0.00,0.29,,0,
gated_2,eco,-0.00,-0.00,0.34,,0,
gated_3,eco,0.00,0.00,0.25,,0,
gated_4,eco,0.00,0.00,0.35,,0,
gated_5,eco,0.00,0.00,0.37,,0,
gated_6,eco,0.00,0.00,0.29,,0,
gated_7,eco,0.00,0.00,0.29,,0,
gated_8,eco,-0.07,-0.07,0.37,,0,
gated_9_trial,eco,0.00,0.00,-0.05,,0,
gated_9,eco,0.00,0.00,0.09,,0,
gated_10,eco,0.00,0.00,0.07,,0,
gated_11,eco,0.00,0.00,0.12,,0,
spare_1,place,0.20,0.00,,,,4018145
spare_2,eco,0.00,0.00,0.08,,0,
spare_4,eco,0.00,0.00,0.06,,0,
spare_5,eco,0.00,0.00,0.11,,0,
spare_6,eco,0.00,0.00,0.10,,0,
metal_dev1,metal,0.00,0.00,0.10,,0,
metal_dev5,metal,0.00,0.00,0.10,,0,
metal_record,metal,0.00,0.00,0.10,,0,
rel15_a,eco,0.00,0.00,0.11,,0,
rel15_b,eco,-0.03,-0.08,0.04,,0,
rel15_c,eco,0.00,0.00,0.05,,0,
rel15_d,eco,-0.14,,0.09,,0,
rel15_f,eco,0.00,0.00,0.07,,0,
rel16_a,eco,0.00,0.00,0.07,,0,

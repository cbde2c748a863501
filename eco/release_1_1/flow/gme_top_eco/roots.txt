new
register sticky[1]$_SDFF_PN0_
output response[47]
output response[46]
output response[45]
output response[31]
output response[30]
output response[29]
output response[28]
output response[27]
output response[26]
output response[25]
output response[24]
output response[23]
output response[22]
output response[21]
output response[20]
output response[19]
output response[18]
output response[17]
output response[16]
output response[15]
output response[14]
output response[13]
output response[12]
output response[11]
output response[10]
output response[9]
output response[8]
output response[7]
output response[6]
output response[5]
output response[4]
output response[3]
output response[2]
output response[1]
output response[0]

* adc_4ch12 pins only. LVS keeps a macro without devices as a black box, with AVDD and AVSS on nets of their own.

.SUBCKT adc_4ch12 CLK EN DOUT[0] DOUT[1] DOUT[2] DOUT[3] DOUT[4] DOUT[5]
+ DOUT[6] DOUT[7] DOUT[8] DOUT[9] DOUT[10] DOUT[11] DOUT[12] DOUT[13] DOUT[14]
+ DOUT[15] DOUT[16] DOUT[17] DOUT[18] DOUT[19] DOUT[20] DOUT[21] DOUT[22]
+ DOUT[23] DOUT[24] DOUT[25] DOUT[26] DOUT[27] DOUT[28] DOUT[29] DOUT[30]
+ DOUT[31] DOUT[32] DOUT[33] DOUT[34] DOUT[35] DOUT[36] DOUT[37] DOUT[38]
+ DOUT[39] DOUT[40] DOUT[41] DOUT[42] DOUT[43] DOUT[44] DOUT[45] DOUT[46]
+ DOUT[47] VIN[0] VIN[1] VIN[2] VIN[3] VDD VSS AVDD AVSS
*.PININFO CLK:I EN:I DOUT[0]:O DOUT[1]:O DOUT[2]:O DOUT[3]:O DOUT[4]:O
*.PININFO DOUT[5]:O DOUT[6]:O DOUT[7]:O DOUT[8]:O DOUT[9]:O DOUT[10]:O
*.PININFO DOUT[11]:O DOUT[12]:O DOUT[13]:O DOUT[14]:O DOUT[15]:O DOUT[16]:O
*.PININFO DOUT[17]:O DOUT[18]:O DOUT[19]:O DOUT[20]:O DOUT[21]:O DOUT[22]:O
*.PININFO DOUT[23]:O DOUT[24]:O DOUT[25]:O DOUT[26]:O DOUT[27]:O DOUT[28]:O
*.PININFO DOUT[29]:O DOUT[30]:O DOUT[31]:O DOUT[32]:O DOUT[33]:O DOUT[34]:O
*.PININFO DOUT[35]:O DOUT[36]:O DOUT[37]:O DOUT[38]:O DOUT[39]:O DOUT[40]:O
*.PININFO DOUT[41]:O DOUT[42]:O DOUT[43]:O DOUT[44]:O DOUT[45]:O DOUT[46]:O
*.PININFO DOUT[47]:O VIN[0]:I VIN[1]:I VIN[2]:I VIN[3]:I VDD:B VSS:B AVDD:B
*.PININFO AVSS:B
.ENDS adc_4ch12

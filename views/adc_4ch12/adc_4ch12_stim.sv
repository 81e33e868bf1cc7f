// Channel codes for the ADC model, set by the testbench's sensor model

package adc_4ch12_stim;

  logic [11:0] level [4];

endpackage

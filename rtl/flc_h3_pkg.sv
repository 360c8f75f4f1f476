// H3 hash matrices, written by scripts/gen_h3.py (seed 0x4A484C4D); do not edit.
package flc_h3_pkg;

  function automatic logic [127:0] h3_0_mask(input int index);
    case (index)
      0: return 128'hc76b3d8a58041bdc71c1fe53e6126d10;
      1: return 128'hf6db0ccd9b9c036e050c0dd4dc71bfe8;
      2: return 128'h5157de3dddef8f9a8d89f007911e8bff;
      3: return 128'hb8b78b1611d1f9e4307df50b69162943;
      4: return 128'h3dd7d9f012d32ef305be42456f0085b7;
      5: return 128'hf5ad443a66ed25bbe015c0db5da7000f;
      6: return 128'hf4eed9e81dca38a698fd8acc28b0375d;
      7: return 128'h55e261cfab7bdca11ed48bd04cebfc98;
      8: return 128'h7f5601be925bacbe9a7de56115088193;
      9: return 128'hda2c3704db74446217916b868e28b7c1;
      10: return 128'hd26e9c17c71b3082d6d74bd76dc1ebbc;
      default: return '0;
    endcase
  endfunction

  function automatic logic [127:0] h3_1_mask(input int index);
    case (index)
      0: return 128'hf95d578a5ce6e7558d5e211bba36b495;
      1: return 128'haef254615d54fda47c936097fd64849f;
      2: return 128'he34ee3f4c7a7a3129e1bb25a6d14290d;
      3: return 128'he3245a16ffc17e3fa6494d701b956587;
      4: return 128'h2942a2968332b4912f9b42ac30676ed2;
      5: return 128'h85b2fc51d7dacfdedfe8ad400cb6ada7;
      6: return 128'h9ddc4bb877761e04515c0a9feeb18b98;
      7: return 128'h6903b79cf08d3a134f5a02d0e16e80e6;
      default: return '0;
    endcase
  endfunction

endpackage

// AES-128-GCM reference model

package ce_gcm_model;

  typedef logic [7:0] byte_string_t[];

  typedef struct {
    string name;
    logic [127:0] key;
    logic [95:0] iv;
    string aad;
    string plaintext;
    string ciphertext;
    logic [127:0] tag;
  } vector_t;

  // Keep the model in static class methods. Verilator inlines package functions and unrolls
  // their loops, which made a build of 200 MB of C++ and eight minutes.
  class gcm_reference;

    // AES-128, FIPS 197

    static logic [7:0] sbox_table [256];
    static bit sbox_ready = 0;

    static function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product = '0;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) product ^= a;
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
      end
      return product;
    endfunction

    // compute the S-box (FIPS 197 section 5.1.1)
    static function automatic void build_sbox();
      for (int x = 0; x < 256; x++) begin
        logic [7:0] inverse = 8'h01, power = 8'(x);
        logic [7:0] result;

        // invert as x^254
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (bit_index != 0) inverse = gf_multiply(inverse, power);
          power = gf_multiply(power, power);
        end

        // affine transform
        result = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
               ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
        sbox_table[x] = result;
      end
      sbox_ready = 1;
    endfunction

    static function automatic logic [7:0] sbox(input logic [7:0] x);
      if (!sbox_ready) build_sbox();
      return sbox_table[x];
    endfunction

    static function automatic logic [31:0] sub_word(input logic [31:0] word);
      return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
    endfunction

    // byte 0 in bits 127:120, state[r][c] as byte r + 4c
    static function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
      logic [31:0] schedule [44];
      logic [7:0] rcon = 8'h01;
      logic [7:0] state [16];
      logic [7:0] shifted [16];

      // expand the key
      for (int i = 0; i < 4; i++) schedule[i] = key[127 - 32*i -: 32];
      for (int i = 4; i < 44; i++) begin
        logic [31:0] temp = schedule[i-1];
        if (i % 4 == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
          rcon = gf_multiply(rcon, 8'h02);
        end
        schedule[i] = schedule[i-4] ^ temp;
      end

      for (int i = 0; i < 16; i++) state[i] = block[127 - 8*i -: 8];

      for (int round = 0; round <= 10; round++) begin
        // sub bytes and shift rows
        if (round > 0) begin
          for (int r = 0; r < 4; r++)
            for (int c = 0; c < 4; c++) shifted[r + 4*c] = sbox(state[r + 4*((c + r) % 4)]);
          state = shifted;
        end

        // mix columns
        if (round > 0 && round < 10) begin
          for (int c = 0; c < 4; c++) begin
            logic [7:0] a0 = state[4*c], a1 = state[4*c+1], a2 = state[4*c+2], a3 = state[4*c+3];
            state[4*c]   = gf_multiply(a0, 8'h02) ^ gf_multiply(a1, 8'h03) ^ a2 ^ a3;
            state[4*c+1] = a0 ^ gf_multiply(a1, 8'h02) ^ gf_multiply(a2, 8'h03) ^ a3;
            state[4*c+2] = a0 ^ a1 ^ gf_multiply(a2, 8'h02) ^ gf_multiply(a3, 8'h03);
            state[4*c+3] = gf_multiply(a0, 8'h03) ^ a1 ^ a2 ^ gf_multiply(a3, 8'h02);
          end
        end

        // add round key
        for (int c = 0; c < 4; c++)
          for (int r = 0; r < 4; r++) state[r + 4*c] ^= schedule[4*round + c][31 - 8*r -: 8];
      end

      for (int i = 0; i < 16; i++) block[127 - 8*i -: 8] = state[i];
      return block;
    endfunction

    // GCM, NIST SP 800-38D

    // multiply in GF(2^128), Algorithm 1 of section 6.3
    static function automatic logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
      logic [127:0] z = '0, v = y;
      for (int i = 0; i < 128; i++) begin
        if (x[127 - i]) z ^= v;
        v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
      end
      return z;
    endfunction

    static function automatic logic [127:0] inc32(input logic [127:0] block);
      return {block[127:32], block[31:0] + 32'd1};
    endfunction

    // take one zero-padded block
    static function automatic logic [127:0] block_of(input byte_string_t text, input int index);
      logic [127:0] block = '0;
      for (int i = 0; i < 16; i++)
        if (16*index + i < text.size()) block[127 - 8*i -: 8] = text[16*index + i];
      return block;
    endfunction

    static function automatic int block_count(input int bytes);
      return (bytes + 15) / 16;
    endfunction

    // GCM-AE (section 7.1), or GCM-AD (section 7.2) without the tag compare
    static function automatic void gcm(input logic [127:0] key, input logic [95:0] iv, input byte_string_t aad,
                                input byte_string_t text_in, input bit decrypt,
                                output byte_string_t text_out, output logic [127:0] tag);
      logic [127:0] hash_key, j0, counter, hash = '0;
      logic [127:0] ciphertext_block;

      hash_key = aes_encrypt(key, '0);
      j0 = {iv, 31'h0, 1'b1};
      text_out = new[text_in.size()];

      // hash the AAD
      for (int i = 0; i < block_count(aad.size()); i++) hash = gf128_multiply(hash ^ block_of(aad, i), hash_key);

      // GCTR from inc32(J0), hashing the ciphertext
      counter = j0;
      for (int i = 0; i < block_count(text_in.size()); i++) begin
        logic [127:0] keystream;
        counter = inc32(counter);
        keystream = aes_encrypt(key, counter);
        for (int k = 0; k < 16 && 16*i + k < text_in.size(); k++)
          text_out[16*i + k] = text_in[16*i + k] ^ keystream[127 - 8*k -: 8];
        ciphertext_block = decrypt ? block_of(text_in, i) : block_of(text_out, i);
        hash = gf128_multiply(hash ^ ciphertext_block, hash_key);
      end

      // length block, then the tag
      hash = gf128_multiply(hash ^ {64'(aad.size()) * 64'd8, 64'(text_in.size()) * 64'd8}, hash_key);
      tag = aes_encrypt(key, j0) ^ hash;
    endfunction

    // published vectors

    static function automatic byte_string_t from_hex(input string text);
      byte_string_t result = new[text.len() / 2];
      for (int i = 0; i < result.size(); i++) begin
        int value;
        void'($sscanf(text.substr(2*i, 2*i + 1), "%h", value));
        result[i] = 8'(value);
      end
      return result;
    endfunction

    static function automatic logic [127:0] block_from_hex(input string text);
      return block_of(from_hex(text), 0);
    endfunction

    static function automatic string to_hex(input byte_string_t bytes);
      string text = "";
      foreach (bytes[i]) text = {text, $sformatf("%02x", bytes[i])};
      return text;
    endfunction

    // test cases 1 to 4 of "The Galois/Counter Mode of Operation (GCM)", Appendix B
    static function automatic void published_vectors(output vector_t vectors [4]);
      string text3 = {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                      "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"};
      string cipher3 = {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"};

      vectors[0] = '{"test case 1", '0, '0, "", "", "", 128'h58e2fccefa7e3061367f1d57a4e7455a};
      vectors[1] = '{"test case 2", '0, '0, "", "00000000000000000000000000000000",
                     "0388dace60b6a392f328c2b971b2fe78", 128'hab6e47d42cec13bdf53a67b21257bddf};
      vectors[2] = '{"test case 3", 128'hfeffe9928665731c6d6a8f9467308308, 96'hcafebabefacedbaddecaf888, "",
                     text3, cipher3, 128'h4d5c2af327cd64a62cf35abd2ba6fab4};
      vectors[3] = '{"test case 4", 128'hfeffe9928665731c6d6a8f9467308308, 96'hcafebabefacedbaddecaf888,
                     "feedfacedeadbeeffeedfacedeadbeefabaddad2", text3.substr(0, 119), cipher3.substr(0, 119),
                     128'h5bc94fbc3221a5db94fae95ae7121a47};
    endfunction

    // count mismatches on the published vectors
    static function automatic int self_check();
      vector_t vectors [4];
      int mismatches = 0;
      logic [127:0] block;

      // AES-128 example of FIPS 197 "Advanced Encryption Standard (AES)", Appendix C.1
      block = aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
      if (block !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
        $display("ERROR model: FIPS 197 C.1 gives %032x", block);
        mismatches++;
      end else $display("model: FIPS 197 C.1 matches");

      // H of test case 2
      block = aes_encrypt('0, '0);
      if (block !== 128'h66e94bd4ef8a2c3b884cfa59ca342b2e) begin
        $display("ERROR model: H of GCM test case 2 is %032x", block);
        mismatches++;
      end

      published_vectors(vectors);
      foreach (vectors[v]) begin
        byte_string_t out;
        logic [127:0] tag;

        for (int direction = 0; direction < 2; direction++) begin
          bit decrypt = direction != 0;
          string expected = decrypt ? vectors[v].plaintext : vectors[v].ciphertext;
          string name = $sformatf("GCM %s %0s", vectors[v].name, decrypt ? "decrypt" : "encrypt");

          gcm(vectors[v].key, vectors[v].iv, from_hex(vectors[v].aad),
              from_hex(decrypt ? vectors[v].ciphertext : vectors[v].plaintext), decrypt, out, tag);
          if (to_hex(out) != expected || tag !== vectors[v].tag) begin
            $display("ERROR model: %s gives %s tag %032x", name, to_hex(out), tag);
            mismatches++;
          end else $display("model: %s matches", name);
        end
      end
      return mismatches;
    endfunction

  endclass

endpackage
